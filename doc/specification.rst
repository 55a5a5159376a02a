Medellin-GE specification
=========================

Medellin-GE is the vertex geometry engine of the smartwatch graphics processor.
It transforms, lights and clip-tests vertices in IEEE binary32 and hands
clip-space position, packed color and clip codes to primitive setup. A
microcode sequencer issues one 64-bit microword per cycle to ``LANES`` SIMD
lanes (two in this implementation), each with a pipelined fused multiply-add,
and to one special-function unit (SFU) that all lanes share. The block is
built flat as the level ``medellin_ge`` in ASAP7 for 800 MHz at the slow
corner (SS, 0.63 V, 100 C).

This page is the authority on behaviour. The ports and registers are listed in
:doc:`interface`, the SFU arithmetic in :doc:`sfu`, and the findings of the
plan's review in :doc:`design_review`.


Normal operation
----------------

You load a microcode program over AXI4-Lite, set the vertex stride and the
loop bounds, write the constants of the first draw through the state port and
set ``CTRL.RUN``. Vertices then stream in on the vertex port, and one output
record per vertex leaves on the output port in input order.

Vertex ``v`` of a draw goes to lane ``v mod LANES``. The vertex port collects
vertices into batches. A batch holds at most a quota of vertices per lane that
depends on the stride, and closes when it is full or when the beat with
``vtx_last`` arrives, so that a batch never holds two draws.

.. table:: Batch quota per lane

   ======  ====================  ===========================
   Stride  Vertices per lane     Beats per lane buffer used
   ======  ====================  ===========================
   1       64                    64
   2       32                    64
   3       20                    60
   4       16                    64
   ======  ====================  ===========================

The quota is even, so the two-vertex loop body of the microcode never has an
odd tail in a full batch. The last batch of a draw can be short. Lane ``l``
then holds ``ceil((n - l) / LANES)`` of the batch's ``n`` vertices.

The microcode is one loop body, the words from ``LOOP_START`` to ``LOOP_END``
inclusive. Every iteration of the body processes one pair of vertices in each
lane, slot 0 and slot 1, so iteration ``i`` of a batch works on the lane's
vertices ``2i`` and ``2i + 1``. The sequencer steps from ``LOOP_END`` back to
``LOOP_START`` with no lost cycle, and starts the next batch with no lost cycle
when that batch is ready. Address arithmetic wraps at 1,024, so a body may
cross the top of the microcode memory.


Microword
---------

A microword controls one multiply-add per lane, or one SFU operation, with its
operand reads, its register write, its record writes and its lane mask. The
all-zero word does nothing, because its lane mask is zero.

.. table:: Microword fields

   =======  ==========  ==================================================================
   Bits     Field       Meaning
   =======  ==========  ==================================================================
   5:0      dst         Destination register
   6        wr          Write the result to ``dst``
   12:7     ra          Register read for source A
   14:13    sa          Source A: 0 register ``ra``, 1 input element, 2 constant element, 3 the value 1.0
   20:15    rb          Register read for source B
   22:21    sb          Source B: 0 register ``rb``, 1 input element, 2 constant element, 3 the value 1.0
   28:23    rc          Register read for source C
   30:29    sc          Source C: 0 register ``rc``, 1 input element, 2 constant element, 3 the value +0.0
   31       slot        Vertex slot of the pair (0 or 1)
   33:32    in_beat     Beat of the slot's vertex that is read
   36:34    in_elem     32-bit element of that beat (element ``e`` is bits ``32e+31:32e``)
   44:37    k_row       Constant row
   46:45    k_elem      32-bit element of the constant row
   47       k_indexed   Add the lane's index register to ``k_row``
   50:48    mask        Lane mask, bit ``l`` for lane ``l`` (bits at and above ``LANES`` are ignored)
   52:51    sfu         0 multiply-add, 1 reciprocal square root, 2 log2, 3 exp2
   53       out_en      Write the result into the slot's output record
   56:54    out_word    Record word written by ``out_en``
   57       out_pack    With ``out_en``, write ``unorm8(result)`` into byte ``out_word[1:0]`` of record word 4 instead
   58       emit_en     Copy the input element into record word ``emit_word``
   61:59    emit_word   Record word written by ``emit_en``; the value 5 loads the index register instead
   62       retire      Send the slot's record to the output buffer after this word's record writes
   63       negate      Negate the product
   =======  ==========  ==================================================================

Every word reads one input element and one constant element, and all three
multiply-add sources may select either of them. A lane is active for a word
when its mask bit is set and it holds a vertex in the word's slot during a
real iteration (see `Waits and flush iterations`_). An inactive lane writes
nothing, loads no index, emits nothing and retires nothing.

A multiply-add word computes ``(negate ? -(A*B) : A*B) + C`` in each lane. Its
result is written to register ``dst`` when ``wr`` is set, and to the output
record when ``out_en`` is set. An SFU word (``sfu`` not zero) sends source A
of each active lane to the SFU. The SFU result is written to ``dst`` when
``wr`` is set, in the SFU's own write slot. Source A of an SFU word follows
the same forwarding rules as a multiply-add operand. An SFU word makes no
multiply-add register write and ignores ``out_en``. Its emit and retire fields
act as in any other word, also when the SFU drops it.

A constant read broadcasts element ``k_elem`` of row ``k_row`` of the active
constant bank to every lane. With ``k_indexed`` set, the row is
``(k_row + index) mod 256``, where ``index`` is the index register of the
lowest-numbered lane in the word's mask. The bank has one read port, so a
skinning program issues each palette read once per lane, with one mask bit set.
An ``emit_word`` of 5 loads the low eight bits of the input element into the
active lanes' index registers. The load is seen by indexed reads of words
issued two or more words later. The index registers are not reset.


Pipeline and forwarding
-----------------------

.. table:: Pipeline stages

   =========  =================================================================================
   Stage      Work
   =========  =================================================================================
   F          Program counter to the four microcode banks, SRAM read, four-way bank mux into the instruction register
   D          Decode, lane activity, read addresses of the register file, constant bank and input buffers, bypass selects
   R          Register file, constant and input buffer data, three-source bypass, operand registers
   X1 to X5   Fused multiply-add, one rounding, result register at the end of X5
   W          Result register (the W register). Register file write at the end of W. Record writes
   W2         W delayed one cycle, the second bypass source. Output buffer write of a retired record
   =========  =================================================================================

The microcode is statically scheduled. A word may use a multiply-add result 6
issued words after the word that produced it, and no interlock stalls it. The
loop from R through X1 to X5 and back into R through the bypass is exactly six
cycles long.

.. table:: Where an operand read of register ``r`` comes from

   =====================================  ===================================================
   Issue distance to the producing word   Value read
   =====================================  ===================================================
   6                                      The producer's W register, if it wrote ``r`` in this lane
   7                                      The producer's W2 register, if it wrote ``r`` in this lane
   8 or more                              Register file
   5 or less                              The value from before the producer's write
   =====================================  ===================================================

At distance 7 the register file is written on the same clock edge that samples
the read address, so the read returns the old contents and W2 supplies the
result. W and W2 carry a write bit for each lane. A lane forwards only from its
own writes, so a result written under a lane mask is never forwarded to the
other lane, and that lane reads its own older value. When W and W2 both match,
the nearer producer wins.

The register file has one write port, shared by W and the SFU. An SFU word
issued as word ``n`` writes lane ``k`` on the register file edge that the W
stage of word ``n + 2 + k`` would use. Its result can be read by words issued
``10 + k`` or more words after it, from the register file. The SFU has no
bypass. The microcode must not schedule a multiply-add write in those words.
If it does, the W write takes the port, the SFU result is dropped and the
sticky ``STATUS.WRITE_CONFLICT`` bit is set. A conflict counts when W writes
any lane and the SFU writes any lane on the same edge.

The SFU serves one lane per cycle. An SFU word issued fewer than ``LANES``
words after the last SFU word that the SFU accepted is dropped whole, writes
nothing and sets the sticky ``STATUS.SFU_OVERLAP`` bit. An SFU word with no
active lane is not sent to the SFU, and neither counts nor sets the bit.

.. table:: Lane-dependent microcode timing

   =====  ==============================  ====================================  ====================================
   LANES  SFU writes, in words after it   SFU result usable, words after it     Indexed constant reads per palette read
   =====  ==============================  ====================================  ====================================
   1      2                               10                                    1 word
   2      2 and 3                         11 (lane 0 from 10)                   2 words
   3      2, 3 and 4                      12 (lane 0 from 10, lane 1 from 11)   3 words
   =====  ==============================  ====================================  ====================================


Waits and flush iterations
--------------------------

The sequencer decides at each iteration boundary what the next iteration is.
It continues with the next pair of the current batch, or starts the next batch
when every pair of the current batch has issued. A batch can start when its
input buffers are closed and its output buffers are free, and ``CTRL.RUN`` is
set. The constant banks swap at that boundary if the batch starts a draw that a
commit applies to (see `Constant banks and the state port`_).

When the next iteration cannot start and words with an active lane are still
in the pipeline or the SFU, the sequencer issues a flush iteration. That is the
loop body issued with every lane inactive, so it writes nothing. It repeats
flush iterations until no active work is left, and then waits with the pipeline
empty. Waits therefore never separate words that are in flight, and the static
schedule of the bypass, the write port and the SFU holds across every wait.
The last vertices of a draw also retire without waiting for the next draw.

Clearing ``CTRL.RUN`` stops the sequencer at the next iteration boundary, after
the same flush. ``STATUS.RUNNING`` reads 1 while ``CTRL.RUN`` is 1, and after
``CTRL.RUN`` is cleared until the pipeline is empty and the sequencer has
stopped. Pairs of a batch that have not issued wait, and
continue when ``CTRL.RUN`` is set again.

Each lane's pipeline, the SFU and each lane's clip and pack logic sit behind
their own clock gates, opened by the valid bits of the words that they hold. A
lane with no vertex in a slot stays gated, and flush iterations keep every
lane gated.


Arithmetic
----------

Every value is IEEE binary32. The multiply-add, the SFU and the clip tester
read subnormal inputs as zero of the same sign. An emit and an index load take
the element's bits unchanged.

The multiply-add rounds once, to nearest even. Let ``r`` be the exact value of
``(+/-)A*B + C``. A nonzero ``r`` is rounded to 24 significant bits with an
unbounded exponent, giving ``r'``. If ``|r'|`` is at least 2^128 the result is
an infinity, and if ``|r'|`` is below 2^-126 the result is a zero, in both
cases with the sign of ``r``. Otherwise the result is ``r'``. An exact zero
``r`` from a zero product and a zero C is -0 only when both are negative
(the product's sign is ``sign(A) xor sign(B) xor negate``). An exact zero from
the cancellation of nonzero terms is +0. A NaN input, infinity times zero, or
an infinite product plus an infinite C of the other sign gives the quiet NaN
``0x7fc00000``, the only NaN that the engine produces. An infinite product
plus a finite C is the product. A finite product plus an infinite C is C.

The SFU computes reciprocal square root, log2 and exp2 with the algorithm and
error bounds of :doc:`sfu`, and x^y is ``exp2(y * log2(x))`` in microcode.

``unorm8(x)`` is 0 for a NaN, and otherwise ``x`` clamped to [0, 1] (a -0
counts as 0), multiplied by 255 exactly and rounded to the nearest integer,
ties to even.


Output records and clip codes
-----------------------------

Each lane assembles two records, one for each slot. A record is eight 32-bit
words and is sent as one 256-bit output beat, word ``k`` in bits
``32k+31:32k``.

.. table:: Output record

   ====  ==================================================================
   Word  Contents
   ====  ==================================================================
   0-3   Clip-space x, y, z and w, written by ``out_en``
   4     Packed color (RGBA, R in bits 7:0), written by ``out_pack`` bytes or by ``emit_en``
   5     Clip codes in bits 5:0, bits 31:6 zero, filled at retire
   6-7   Free for ``out_en`` or ``emit_en``
   ====  ==================================================================

Record writes happen in the W stage in issue order. Within one word the emit
is applied first, then the ``out_en`` or ``out_pack`` write, then the retire,
which takes the record with this word's own writes. ``out_en`` can write any
word, and the retire overwrites word 5 with the clip codes. The retire computes the
clip codes from words 0 to 3, writes the record to the lane's output buffer at
the vertex's place in the batch, and clears the record to zero. A core reset
also clears both records of every lane. An emit takes
the input element that the same word reads. Words of a record that the
program never writes are therefore zero. Every program must retire each slot
exactly once per iteration, after its last record write, and retire slot 0
before slot 1, because the output port sends a lane's records in the order
in which they were retired.

The clip tester compares x, y and z with w and -w by IEEE ordered comparison
after flushing subnormals. Bit 0 is set when ``x >= -w`` is false, bit 1 when
``x <= w`` is false, bits 2 and 3 likewise for y, and bits 4 and 5 for z. A
NaN coordinate sets both bits of its axis, and a NaN w sets all six. -0 and +0
compare equal.


Vertex input
------------

A vertex is ``STRIDE`` beats of 256 bits (1 to 4). The port fills the input
buffer of each lane in turn, one vertex at a time, starting at beat address 0.
Beat ``b`` of the lane's vertex ``j`` is stored at address ``j * STRIDE + b``,
which is also where the microcode's ``in_beat`` and ``slot`` point. An
``in_beat`` at or above ``STRIDE`` therefore reads a beat of the next
vertex.

Each lane has two input buffers, and the buffers of both lanes with the same
index form one batch set. Batches use the sets in turn, starting with set 0
after reset. The port fills one set while the sequencer reads the other. When
the set being filled closes and the other set is still in use, ``vtx_ready``
falls one cycle after the beat that closes the set, and stays low until the
sequencer releases the other set, which happens once the last word of that
batch's last iteration has read it. The port can therefore take one more beat,
which waits in the port register (``STATUS.INPUT_EMPTY`` stays 0) until the
release and is then stored.

``vtx_last`` marks the last beat of a draw, and must fall on the last beat of a
vertex. If it comes earlier, that vertex is processed with the beats received,
and its other beats read unspecified data. The first beat accepted after reset
or after a ``vtx_last`` beat starts a draw. The port accepts one beat per cycle
while the set being filled has room.

``STRIDE`` can be written only while ``STATUS.RUNNING`` is 0 and
``STATUS.INPUT_EMPTY`` is 1. Any other write to it, and any value outside 1
to 4, returns SLVERR and changes nothing.


Output port
-----------

The output buffers are paired with the input buffers, so a batch that used
input set ``s`` writes output set ``s``. A batch can start only when its
output set is free, which happens once every vertex of the batch that used it
before has been accepted at the output port.

The output port sends each retired vertex as soon as every vertex before it in
input order has been sent, so a batch streams out while it is processed.
Vertex ``v`` of a batch comes from lane ``v mod LANES`` at place
``v div LANES``. ``out_last`` is set on the last vertex of a batch whose last beat carried
``vtx_last``, also when that beat filled the batch. ``out_data`` and ``out_last`` hold while ``out_valid``
is high and ``out_ready`` is low.
A stall of any length costs no cycle. When ``out_ready`` is high again, the
record in ``out_data`` is taken, and the next one follows in the next cycle if
it was written to the output buffer before the stall's last cycle. The one
exception is a record write to the output buffer that holds the next record,
which takes the buffer's cycle ahead of the read and delays that record by one
cycle.


Constant banks and the state port
---------------------------------

Two 256x128 banks hold the matrices, the skinning palette and the light state.
One bank is active and read by the lanes. The state port writes rows of the
other, the shadow bank, one 128-bit row per beat at ``st_addr``. The beat with
``st_last`` commits the shadow bank.

A commit applies to the first draw whose first vertex beat is accepted after
the ``st_last`` beat. When the two beats are accepted on the same edge, the
commit applies to the draw that this vertex beat starts. The banks swap before
the first batch of that draw issues. A commit that no draw has claimed yet is
applied at once instead when the port is between draws (its last accepted beat
carried ``vtx_last``, or none has come since reset) and the input buffers hold
no beat (``STATUS.INPUT_EMPTY`` is 1). A pause inside a draw is not between draws, even when the lanes
have finished every batch received so far, so a commit offered there waits
for the next draw. The outcome
therefore follows the order of transfers at the ports, never the lanes'
progress.

``st_ready`` is low from the ``st_last`` beat until the swap has happened and
the last word that reads the old active bank has left the R stage. A second
commit therefore always waits for the first one's swap. Note that a swap
claimed by a draw happens only once that draw's first batch has closed and
issues, so a source that holds back vertex beats until it can send the next
state beat will wait forever. The immediate swap does not wait for
``CTRL.RUN``. After a swap the
former active bank is the shadow. Rows that a commit does not write keep their
contents from two commits earlier, and are unknown after power-up, so every
commit must write every row that its draws read. Bank 0 is active after a
core reset, and the constant contents survive a core reset.


Microcode access
----------------

The microcode memory holds 1,024 words in four banks of 256. It is mapped into
the AXI4-Lite space as two 32-bit halves per word (:doc:`interface`). A write to
the lower half goes to a 64-bit holding register, which a reset does not
clear, and a write to the upper half
also writes the whole holding register into the memory. Byte strobes select the
bytes of the holding register that change. Reads return the addressed half of
the memory word. The microcode can be read and written only while
``STATUS.RUNNING`` is 0. Other accesses return SLVERR and change nothing. The
microcode memory is not cleared by a reset.


Clocks, resets and modes
------------------------

The block has one clock port, ``clk``, at 800 MHz. The AXI4-Lite domain runs on
``axi_clk`` at 400 MHz, generated inside by the integrated clock gate
``u_axi_clock_gate`` on ``clk``. It is opened by the phase input
``axi_clk_en``, which the SoC drives high in exactly every other ``clk`` cycle,
the cycle that ends on a rising edge of its bus clock. ``axi_clk`` therefore
has the edges 1, 2 and 5 of ``clk``. Both domains hang on one clock tree, and
their crossings are synchronous. Register accesses cross between them with a
four-phase request and acknowledge handshake, so a reset of either domain alone
leaves the other idle and consistent.

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each is
asserted asynchronously and released through a two-stage synchronizer in its
own domain. Every other flip-flop has a synchronous reset or none. A
flip-flop behind a closed clock gate sees no edge, so it is not reset.
Therefore, while the synchronized core reset is asserted, every clock gate of
a core-domain unit is either open or has no flip-flop with a reset behind it.
In this design only the SFU's gate has such flip-flops. A registered copy of
the core reset holds it open from the second ``clk`` edge of the reset on, so
that no reset edge reaches the gate's latch in mid-cycle. The synchronizer
holds every core reset for at least two ``clk`` edges, so the SFU's valid bits
clear in every core reset. The AXI domain's flip-flops are reset on ``axi_clk`` edges, so
``axi_clk_en`` must keep toggling while ``axi_rst_n`` is low.

The AXI domain sees the core reset through a two-stage synchronizer on
``axi_clk``, because the synchronized core reset asserts asynchronously. The
slave answers a core access that it takes while this copy reads 1 at once
with SLVERR and does not hand it over, and ``AXI_STATUS.CORE_RESET`` reads the
same copy. Both therefore begin at the second ``axi_clk`` edge after the core
reset asserts, and end at the second ``axi_clk`` edge after the core domain
leaves reset.

The core domain answers every access that the slave hands over, and decides
from registered state alone, never from the reset itself. Its registered copy
of the reset falls on the first ``clk`` edge at which the core reset is
asserted (edge R) and rises on the first edge after the core domain leaves
reset. The core acknowledges a register access on the ``clk`` edge after the
hand-over, a microcode write two edges later on the edge that writes the
macro, and a microcode read four edges later. An access handed over before
edge R is performed and completes with its own response if it is
acknowledged on or before R. A register write acknowledged on edge R
completes with OKAY, and the reset clears the register on that same edge.
Otherwise the access completes with SLVERR on the edge after R and changes
nothing. An access handed over while the registered copy is low completes
with SLVERR on the first edge after the hand-over and changes nothing. An
access handed over once the copy has risen again is served normally, which
the slave's lagging copy allows after a short reset. A reset of any width
therefore gives each access one outcome, and an access is either handed to
the core or answered by the slave, never both.

Every ready
and valid output is gated by its domain's synchronized reset, so no handshake
completes on the edge at which a reset is asserted, nor while it is held. A transfer
offered in the first cycle after a reset is released waits until the port's
ready output rises, and is then taken normally.

.. table:: What a reset of one domain does

   ==============  =============================================================================================
   Reset           Effect
   ==============  =============================================================================================
   ``rst_n``       Sequencer stopped, ``CTRL.RUN`` 0, every core register to its reset value, input and output
                   buffers empty (beats and records held are lost), commit and pending swap cleared, bank 0
                   active. Microcode, constant and register file contents are kept. ``vtx_ready`` and ``st_ready``
                   low, ``out_valid`` low. AXI accesses to core registers and the microcode complete with
                   SLVERR and change nothing, except those acknowledged on or before the reset's first
                   ``clk`` edge. From the second ``axi_clk`` edge after assertion, ``AXI_STATUS.CORE_RESET``
                   reads 1.
                   ``irq`` is low. The AXI domain is not disturbed.
   ``axi_rst_n``   AXI slave idle, any transfer in progress abandoned with no response, ``irq`` low, every
                   ``s_axi_`` ready output low. A core access already handed to the core domain completes there
                   whole or not at all. The core domain and the vertex, state and output ports go on.
   ==============  =============================================================================================

There are two modes. In ``func``, ``scan_mode`` and ``scan_enable`` are 0. In
``shift``, both are 1 and ``clk`` runs at 100 MHz. ``scan_mode`` bypasses the
reset synchronizers and forces every clock gate on, ``u_axi_clock_gate``
included, so every scan flip-flop shifts on ``clk``. The design has eight scan
chains of about equal length, stitched by placement, with the AXI domain's
flip-flops together in one chain. The synchronizers' flip-flops have an
asynchronous reset, which no ASAP7 scan flip-flop has, so they stay off the
chains.


Throughput
----------

A position transform with clip test retires one vertex per lane every 16
cycles. Each vertex needs 16 multiply-adds (a 4x4 matrix times a position), and
the loop body interleaves two vertices per lane, eight chains of four
dependent multiply-adds, so that every dependence is 8 words apart and no
cycle is lost to the 6-cycle latency. The color in the position's beat passes
through by an emit, and the clip codes come from the clip tester, so the body
is 32 words for two vertices per lane.

The figure ``lane_cycles_per_vertex`` is measured on one draw of at least
512 vertices with ``out_ready`` held high and a new vertex beat offered in
every cycle. It counts the ``clk`` cycles from the edge that takes the first
output beat of the draw's first batch to the edge that takes the first output
beat of its last full batch, and divides them by the vertices per lane of the
batches before that last full one. The figure therefore includes every cycle spent
at batch boundaries, and leaves out the filling of the pipeline and the short
last batch. The specification's limit is 16.0.


Memories
--------

.. table:: Memories

   ======================================  ==================  =====  ==============  =========
   Use                                     Macro               Count  Size (um)       Wrapper
   ======================================  ==================  =====  ==============  =========
   Microcode, 1,024 x 64 in four banks     fakeram_256x64      4      16.72 x 42.0    ``ge_sram_256x64``
   Register file, one copy per source      fakeregfile_64x64   3      8.36 x 28.0     ``ge_regfile_64x64``
   Constant banks, active and shadow       fakeram_256x128     2      16.72 x 84.0    ``ge_sram_256x128``
   Input buffers, two per lane             fakeram7_64x256     4      33.25 x 46.8    ``ge_sram_64x256``
   Output buffers, two per lane            fakeram7_64x256     4      33.25 x 46.8    ``ge_sram_64x256``
   ======================================  ==================  =====  ==============  =========

The register file holds 64 registers of both lanes side by side (lane 0 in bits
31:0, lane 1 in bits 63:32). Its three copies are written together through the
one write port with a per-lane bit mask, and each copy serves one multiply-add
source. Every memory has all its pins on one edge on M4. Their Liberty views
are typical only, so timing applies a 10% derate to them. The models of
``fakeram7_64x256`` and ``fakeregfile_64x64`` are the project's own (in
``macros/``), because the kit ships none with the right ports.


Floorplan
---------

The outline is an L, the bounding square less its northeast quarter, where
primitive setup sits. The flow sizes it from the synthesized netlist at 53%
starting utilization, counting cells and macros over the L and never over
the bounding square. It takes the layout area of the cells, which is a little
larger than their Liberty area. At ``LANES = 2`` the synthesized netlist has
5,135 um2 of cells and 18,769 um2 of macros (run records
``runs/synth-lanes2.rst`` and ``runs/place-third.rst``).

.. math::

   A_L = \frac{A_{cells} + A_{macros}}{0.53}, \qquad
   s = \sqrt{\tfrac{4}{3} A_L}

The side ``s`` comes to 245.70 um after rounding up to the row and site
grids, an L of 45,276 um2 and 52.8% starting utilization. The core is the L
set in by 2.16 um, so that the rails at the die's edge and along the notch
reach the grid.

The RTL is frozen, and the outline with it. ``flow/config.mk`` sets the side
as ``OUTLINE_SIDE``, so later changes to the netlist leave the outline alone.
Later RTL changes need a reason from a report, a review or a failing test.

.. table:: Outline at RTL freeze

   ============================  =====================================================
   Figure                        Value
   ============================  =====================================================
   Bounding box                  245.70 x 245.70 um (60,368 um2), origin at southwest
   Notch                         Northeast quarter, 122.85 x 122.85 um
   Die area over the L           45,276 um2
   Core area over the L          43,172 um2 (the L set in by 2.16 um)
   Starting utilization          52.8% of the die area over the L
   ============================  =====================================================

.. list-table:: Regions
   :header-rows: 1
   :widths: 18 62 20

   * - Region
     - Contents
     - Macro area
   * - Northwest quarter
     - Constant banks flush with the north edge, microcode banks beside them,
       sequencer, decode, state port near its pins, AXI registers
     - 5,618 um2
   * - Southwest quarter
     - Vertex port at its pins, four input buffers in two facing columns,
       register-file copies on their east side
     - 6,926 um2
   * - Southeast quarter
     - Both lanes, the SFU, clip and pack, four output buffers in two facing
       columns below the notch edge, output port
     - 6,224 um2

Data flows west to east through the south leg. The 256-bit buses end at the
buffers near their own pins, so only 32-bit operands and 256-bit records
cross between the buffer columns and the lanes, and the microcode and
constant macros stay out of the buses' channels. Every macro has its pins on
one edge on M4 and faces them to the logic that uses them. West-edge pins are
on M4 and M6, south and notch pins on M5 and M7 (design review R13). Signals
use M1 to M7, and M8 and M9 carry the power mesh.


Timing budget
-------------

The budgets below are at the slow corner (SS, 0.63 V, 100 C) for the
1,250 ps period. Clock-to-output and setup are those of the kit's scan
flip-flop and are estimates until the tree is built.

.. table:: Budget per path class

   ==================================  =================================================================  ==========
   Path class                          Deductions from 1,250 ps                                           Logic and
                                                                                                          wire (ps)
   ==================================  =================================================================  ==========
   Register to register                40 uncertainty, about 60 clock-to-output, 25 setup, 5% derate      about 1,070
                                       on the rest
   Macro read to register              Macro clock-to-output of about 220 ps plus its 10% derate           about 830
   Register to macro input             Macro setup, and the macro clock 60 ps early (R10)                  about 950
   Vertex input to first register      500 outside, 40 uncertainty, setup                                  about 680
   State input to first register       560 outside, 40 uncertainty, setup                                  about 620
   Register to output port             625 outside, 40 uncertainty, clock-to-output                        about 520
   AXI4-Lite, 2,500 ps                 1,100 outside, 40 uncertainty, setup or clock-to-output             about 1,300
   ==================================  =================================================================  ==========

The paths to watch are the microcode fetch into decode and its fan-out to
both lanes, the register file read through the bypass into the operand
registers, the W register back to the bypass and the register-file write
pins, and the constant broadcast. The macros' inputs need 50 ps of hold
(55 ps with the derate). Their clock pins are therefore hung above the
register tree's leaves, clocked about 60 ps ahead of the registers that
drive them, so that skew rather than buffers meets that hold.


Scan chains
-----------

The third placement holds 5,285 flip-flops. The four of the two reset
synchronizers stay off the chains, so 5,281 scan flip-flops form eight
chains of 660 or 661. The 89 flip-flops of the AXI domain sit together in
one chain, so that they shift as one group behind ``u_axi_clock_gate``.


Power grid and drop budget
--------------------------

The static drop limit is 3% of the supply on each rail, 21 mV at the typical
corner's 0.7 V where the power is computed. The block is flat and fed from
the SoC's bumps straight above it, so it takes the whole limit. The macros
draw 54 mW by the specification's figures (4 mW for each 128- or 256-bit-wide
macro, 2 mW for each other), 36 mW of it in the eight 64x256 buffers of the
south leg. The mesh is therefore denser over the buffer columns and the
register files than over the logic, and each rail's 16 um bump pads, 50 um
apart, feed the M9 straps under them (design review R12).


ECO margins
-----------

The production stepping raises hold uncertainty to 10 ps and cuts the
transition limit to 125 ps, with the placement and the clock tree frozen.
So that the ECO stays within its 4% of instances, the base is repaired with
margin: hold to 22 ps beyond its 5 ps uncertainty at both corners, and
transitions to 70% of the 160 ps limit (112 ps), as :doc:`flow` derives in
"Timing repair". Room is left next to
flip-flops and macro inputs for the ECO's hold buffers.
