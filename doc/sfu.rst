Special-function unit
=====================

The special-function unit (SFU, module ``ge_sfu``) computes reciprocal square
root, log2 and exp2 of IEEE binary32 operands for all lanes. It captures the
operands of every lane at issue and then serves one lane per cycle through a
seven-stage pipeline, so lane ``k`` of a word is written ``k`` cycles after
lane 0. Each function reduces its operand to a segment of a 256-entry
coefficient table and an offset in that segment, evaluates a quadratic in
fixed point, and rounds the result to binary32. The arithmetic is defined
entirely in integers, and ``model/sfu.py`` reproduces the RTL bit for bit.


Ports and timing
----------------

.. table:: Ports of ``ge_sfu``

   =====================  ===  ==========  =============================================================
   Port                   Dir  Bits        Use
   =====================  ===  ==========  =============================================================
   ``clk``                in   1           The SFU's gated clock
   ``rst_n``              in   1           Synchronous reset, active low; clears the valid bits only
   ``issue``              in   1           An SFU word is in the R stage in this cycle
   ``operation``          in   2           1 rsqrt, 2 log2, 3 exp2
   ``lane_active``        in   LANES       Lanes whose results are written
   ``destination``        in   6           Register written with the results
   ``operand``            in   32 LANES    Lane ``k`` in bits ``32k+31:32k``, straight from the operand select
   ``write_valid``        out  1           A result is on the write outputs in this cycle
   ``write_lane``         out  LANES       One-hot lane of the result, zero while ``write_valid`` is low
   ``write_destination``  out  6           Register number of the result
   ``write_data``         out  32          The result
   ``busy``               out  1           A lane is still to be fed or a result still to be written
   ``overlap``            out  1           High for one cycle after an issue that was dropped
   =====================  ===  ==========  =============================================================

Call edge 0 the clock edge that samples ``issue`` high. At edge 0 the unit
captures every lane's operand with ``operation``, ``lane_active`` and
``destination``. The result of lane ``k`` is presented on the write outputs in
the cycle after edge ``7 + k``, with ``write_valid`` high only when the lane
is active, so the register file writes it at edge ``8 + k``. Every write
output comes straight from a flip-flop.

The unit accepts an issue ``LANES`` or more cycles after the last issue that
it accepted. An issue that comes sooner is dropped whole. It writes nothing,
does not restart the count, and raises ``overlap`` in the cycle after its edge
0. With one lane every issue is accepted.

``busy`` is registered. It is high in the cycles after an accepted issue
while a lane of it is still to be fed, and up to the cycle in which its last
active lane is presented, so ``issue | busy`` is the clock gate enable. Note that ``rst_n`` acts only on
clock edges, so the gate must also be open while ``rst_n`` is low. The
operand, datapath and destination registers have no reset.


Operand reduction
-----------------

Subnormal operands are read as zeros of the same sign. A normal operand has
the sign ``s``, the biased exponent ``e`` and the 23-bit mantissa ``m``, and
``E = e - 127``. Each function selects one of four tables, a 6-bit segment
``i`` and a 20-bit offset ``d``, which stand for the reduced argument
``u = i/64 + d/2^26`` in [0, 1).

.. table:: Reduction of a normal operand

   ========  ===================  =====================  ===============  =====================
   Function  Table and f(u)       Segment and offset     Integer part     Result scale
   ========  ===================  =====================  ===============  =====================
   rsqrt     0: 1/sqrt(1+u),      ``m[22:17]``,          0                ``-floor(E/2)``
             E even               ``{m[16:0], 3'b0}``
   rsqrt     1: 1/sqrt(2(1+u)),   as above               0                ``-floor(E/2)``
             E odd
   log2      2: log2(1+u)         as above               ``E``            0
   exp2      3: 2^u               ``X[25:20]``,          0                ``X >> 26``
                                  ``X[19:0]``
   ========  ===================  =====================  ===============  =====================

For exp2 the operand is first converted to the 34-bit two's complement fixed
point number ``X`` with 26 fraction bits. The magnitude ``|x| * 2^26`` is
truncated toward zero, and a negative operand takes its ones' complement
rather than its negation. ``X`` is therefore one unit of 2^-26 below the
truncated value for every negative operand, -0 included. The conversion needs
no carry chain, and the pinned last exp2 segment (see `Coefficient tables`_)
keeps exp2 of negative integers exact.


Interpolation
-------------

With the coefficients ``c0``, ``c1`` and ``c2`` of the segment, the datapath
evaluates

``y = c0 + s1 * d * (c1 + s2 * c2 * d)``

with the term signs of the table: ``s1 = -1, s2 = -1`` for rsqrt, ``s1 = +1,
s2 = -1`` for log2 and ``s1 = +1, s2 = +1`` for exp2. The coefficients are
stored as magnitudes.

.. table:: Widths of the interpolation

   ===============  ====  ========  ================================================================
   Value            Bits  Fraction  Definition
   ===============  ====  ========  ================================================================
   ``c0``           29    28        From the table
   ``c1``           20    19        From the table
   ``c2``           13    13        From the table
   ``d``            20    26        Offset in the segment
   ``curvature``    15    21        ``(c2 * d[19:7]) >> 11``, truncated
   ``slope``        22    21        ``4 * c1 + s2 * curvature``
   ``product``      42    47        ``slope * d``, exact
   ``total``        56    47        ``(integer * 2^28 + c0) * 2^19 + s1 * product``, exact
   ``magnitude``    36    28        ``|total| >> 19``, truncated
   ===============  ====  ========  ================================================================

The only truncations are the curvature and the final magnitude. The total is
negative only for log2 of an operand below 1. The RTL forms the product in two
halves and the total in carry-save form, and folds the negation of a log2
result below 1 into the sum, which gives the same integers.


Normalization and rounding
--------------------------

The leading-zero count ``z`` of the 36-bit magnitude shifts it left until bit
35 is set. The result's biased exponent is ``134 - z + scale``, its fraction
is bits 34 to 12 of the shifted magnitude, and bit 11 is added to the packed
exponent and fraction, which rounds half away from zero. A carry out of the
fraction raises the exponent. The sign is that of the total. For every normal
result the exponent stays in 1 to 254, so no overflow or flush logic follows
the rounding. exp2 of -126 is the one case that reaches exponent 1 only
through the rounding carry.


Coefficient tables
------------------

``scripts/gen_sfu_tables.py`` computes the 256 coefficient words from the
functions in double precision and writes them as the case ROM
``rtl/ge_sfu_table.sv`` (``c0`` in bits 61:33, ``c1`` in 32:13, ``c2`` in
12:0). The model reads its coefficients from that file, so the RTL and the
model always use one table. The RTL reads ``c2`` in stage 1, ``c1`` in stage
2 and ``c0`` in stage 4 from three instances of the ROM.

For each segment of width ``h = 1/64``:

#. The quadratic interpolates ``f`` at the three zeros of the degree-3
   Chebyshev polynomial mapped onto ``[0, h]``.
#. ``c1`` and ``c2`` are rounded to their widths. Every pair within two units
   of the rounded values is tried, and the pair with the smallest largest error
   over 1,025 offsets of the segment is kept. The error is taken through the
   datapath's own integer arithmetic.
#. ``c0`` is set to the middle of the range of ``f - y`` over those offsets.

Five segments are pinned at one end. Their Chebyshev interval is stretched
so that an outer zero falls on the pinned end, and ``c0`` is set so that the
quadratic meets the exact value there.

.. table:: Pinned segments

   =====  =======  =====  ===========  ===========================================================
   Table  Segment  End    Value        Keeps exact
   =====  =======  =====  ===========  ===========================================================
   0      0        Start  1            rsqrt of every even power of two
   2      0        Start  0            log2 of every power of two
   2      63       End    1            log2 below a power of two stays below it, so its sign is right
   3      0        Start  1            exp2 of every non-negative integer, and exp2 of +0
   3      63       End    2            exp2 of every negative integer and of -0, through the ones' complement
   =====  =======  =====  ===========  ===========================================================

Regenerate the table with ``make sfu-tables`` and the test vectors with
``make sfu-vectors`` after any change of a width in ``model/sfu.py``.


Special cases
-------------

Special operands bypass the datapath. A NaN operand of any function gives
``0x7fc00000``, the only NaN that the unit produces.

.. table:: Results of special operands

   ==============================  ============  ============  ==========================
   Operand                         rsqrt         log2          exp2
   ==============================  ============  ============  ==========================
   NaN                             NaN           NaN           NaN
   +0 or positive subnormal        +inf          -inf          1.0
   -0 or negative subnormal        -inf          -inf          1.0
   Negative normal                 NaN           NaN           +0 below -126
   +inf                            +0            +inf          +inf
   -inf                            NaN           NaN           +0
   1.0                             1.0           +0            2.0
   128 or more                     Computed      Computed      +inf
   ==============================  ============  ============  ==========================

The zeros of exp2, rsqrt of 1.0 and exp2 of 1.0 go through the datapath, and
the pinned segments make them exact.


Pipeline
--------

.. table:: Stages for lane ``k``, by the edge that loads each register

   =====  =======  ================================================================================
   Stage  Edge     Work
   =====  =======  ================================================================================
   1      1 + k    Lane select, classification, exp2 fixed point, table address, ``c2`` read
   2      2 + k    ``c2 * d[19:7]``, ``c1`` read
   3      3 + k    Slope
   4      4 + k    ``slope * d`` in two halves, ``c0`` read, integer part placed above ``c0``
   5      5 + k    Carry-save sum and one carry-propagate add, magnitude
   6      6 + k    Leading-zero count, normalizing shift, exponent
   7      7 + k    Rounding, special results, ``write_data``
   =====  =======  ================================================================================

Every stage is designed for the 1,070 ps of logic and wire that a stage has at
the slow corner. The control pipeline carries one write bit per lane and the
destination alongside the data.


Error bounds
------------

.. table:: Error bounds, required and measured

   ===========================  =================  ======================  ==========================
   Function and range           Required           Measured largest        At operand
   ===========================  =================  ======================  ==========================
   rsqrt                        2 ulp              1.414 ulp               1.0032083 (0x3f806921)
   log2, x in [0.5, 2)          2^-21 absolute     0.255 x 2^-21           0.5077925 (0x3f01feb0)
   log2, other x                2 ulp              1.262 ulp               0.2539020 (0x3e81ff70)
   exp2                         2 ulp              0.847 ulp               -1.9103e-5 (0xb7a04020)
   ===========================  =================  ======================  ==========================

The figures come from ``make sfu-bounds`` (``scripts/sfu_error_bounds.py``,
about 11 minutes on 8 processes), which fails when a bound is exceeded or a
sign, zero or infinity is wrong. ``SFU_BOUNDS_MODE=quick`` samples the same
ranges in a few seconds. The error is measured on ``model/sfu.py`` against
Python's double-precision
``math.sqrt``, ``math.log2`` and ``2.0 ** x``, whose own error is below 10^-8
of a binary32 ulp. An ulp is that of the exact result's binade. The rsqrt
result of ``x`` and of ``4x`` differ only in the exponent, so the run covers
every rsqrt operand with all 2^24 mantissas of [1, 4). log2 was run on every
mantissa with ``e`` from 120 to 134 (x from 2^-7 to 2^8), where the ulp of the
result is smallest, and on every 257th mantissa of the other exponents. exp2
was run on every operand of both signs with ``e`` from 120 to 133 (magnitudes
from 2^-7 to 128), and on every 257th mantissa of the other exponents. No run
found a result of the wrong sign, a wrong zero or infinity, or an exponent
outside 1 to 254. The specification's exact results and every special operand
are checked by ``scripts/gen_sfu_vectors.py`` before it writes the vectors.

log2 near 1 meets its bound in absolute terms only. Its relative error grows
as the result approaches zero, as the specification allows.


Verification
------------

``make unit-sfu`` builds ``tb/unit/ge_sfu_tb.sv`` with Verilator for one, two
and three lanes and runs it on ``tests/cases/sfu_vectors.hex``. The bench
drives the unit through a behavioural clock gate opened by ``issue | busy``,
so a ``busy`` that falls early stalls the pipeline and fails the run. It
checks every value bit for bit against the model, the lane and cycle of every
write, the absence of other writes, ``overlap``, ``busy`` in every cycle, the
drop of close issues, and a reset in mid-traffic followed by an issue in the
first cycle after it. It prints its progress and ends with ``N passed, M
failed``, and exits non-zero on a failure. ``+vectors=FILE`` runs another
vector file in the same format.
