Medellin-GE verification
========================

Reference model
---------------

The reference model (``model/engine.py``) runs a microcode program on the
transfers of the vertex and state ports, in the order in which the ports
accept them, and returns the output records in port order and the STATUS
sticky bits. It is written from :doc:`specification` and is exact to the bit.
The SFU results come from the SFU's own reference, ``model/sfu.py``, which
follows :doc:`sfu`.

The model issues the loop body word by word and counts issue distance in
issued words, as the hardware does across waits. It reproduces these parts
of the specification:

* the multiply-add on exact integers with one rounding to nearest even, the
  flush of subnormal inputs and of results below 2^-126, the quiet NaN
  ``0x7fc00000`` and the signs of zero, and ``unorm8`` and the clip codes,
* lanes, batches and their quotas, iterations and tails, and lane activity,
* operand reads at distances 6 and 7 from the W and W2 registers of the
  lane's own writes, from the register file at 8 or more, and the older value
  at 5 or less,
* SFU write slots, the write conflict, the SFU overlap and the result latency,
* index registers, seen two words after the load, and indexed constant reads
  through the lowest lane of the mask,
* record writes in issue order (emit, then ``out_en`` or ``out_pack``, then
  retire), output order and ``out_last``,
* double-buffered constants, where a commit applies to the first draw whose
  first vertex beat is accepted after the ``st_last`` beat.

Register-file contents, index registers and constant rows that were never
written are held as unknown. An unknown value can pass through the
arithmetic, but the model stops with an error when one reaches an output
record, so a case never expects a value that the hardware would not define.

The model leaves out what only illegal microcode or the port timing can show.
It issues consecutive batches back to back, while the hardware may put flush
iterations between them, so the exact issue distance across a flush is not
modelled. The case generator therefore runs every case a second time with a
flush iteration after each batch and requires the same outputs. The model
also leaves out a ``vtx_last`` inside a vertex, reads of an input beat beyond
``STRIDE``, STRIDE changes between draws, clearing ``CTRL.RUN`` during a
draw, resets, and a ``st_last`` accepted on the same edge as a draw's first
beat. Those are covered by directed testbench runs.

The model also refuses a port order that can deadlock. After a commit that
waits for its draw, the next state beat must come after the first batch of
that draw has closed, because ``st_ready`` stays low until the swap.

Test programs
~~~~~~~~~~~~~

``model/assembler.py`` turns Python calls such as ``fma(dst, K, IN, r(4),
k=(0, 1), inp=(0, 1))`` into microwords with the field positions of the
specification, and ``disassemble()`` prints a word back as text.
``model/programs.py`` builds the test programs for a given ``LANES``. The
larger ones are placed by a list scheduler that keeps every dependence at its
distance, keeps register writes out of the SFU write slots and spaces SFU
words by ``LANES``. A static check, ``lint()``, then confirms the body,
around the loop as well.

.. table:: Test programs at LANES 2

   ==========  =====  ======  ================================================================
   Program     Words  Stride  Work
   ==========  =====  ======  ================================================================
   throughput  32     1 to 4  4x4 transform of two vertices per lane, clip codes, color passed
                              through by an emit from the position's beat
   lighting    109    2       Clip transform, normal transform, N.L and N.H normalised with
                              rsqrt, specular power through log2, a multiply-add and exp2,
                              color packed with ``out_pack``
   skinning    148    3       Two bones per vertex from an indexed palette (one read per lane,
                              one-lane masks), weights, clip transform, color emitted from
                              beat 2, and one indexed read under the full mask
   forwarding  144    1       Masked producers at distances 5 to 8 ahead of readers, in every
                              lane and for every operand source
   conflict    48     1       An SFU result dropped by a W write, a lane-1 SFU result dropped
                              by a lane-0 write, and an SFU word dropped by an overlap
   specials    40     1       Clip transform with w read from the input, every source select
                              on every operand, a negated chain, four bytes through unorm8
   arith       45     4       Three multiply-adds with register and input sources, one with
                              source A from the constant bank, rsqrt, log2 and exp2 copied into
                              the record, and a second write of record word 0 by the last lane
                              alone
   ==========  =====  ======  ================================================================

Every program passes the static check, apart from the findings that it is
written to cause: the forwarding program reads at distance 5 on purpose, and
the conflict program has two write conflicts and one SFU overlap.

The lighting, specials and arith programs have their don't-care fields filled
with random bits from a fixed seed, so that decoding which ignores an enable
shows up in the records. These are the fields that a word's other fields
leave unused:

* ``dst`` when ``wr`` is clear, and the register number of a source that
  selects the input, a constant or the special value,
* ``in_beat`` and ``in_elem`` when no source and no emit reads the input, and
  ``k_row``, ``k_elem`` and ``k_indexed`` when no source reads the constant,
* ``out_word`` and ``out_pack`` when ``out_en`` is clear, bit 2 of
  ``out_word`` with ``out_pack``, and ``emit_word`` when ``emit_en`` is clear,
* the mask bits at and above ``LANES``,
* sources B and C, ``negate``, ``out_en``, ``out_word`` and ``out_pack`` of an
  SFU word,
* every field but the mask of a word with no active lane.

The generator also runs these cases with the plain words and fails when an
output record or a sticky bit differs. The static check lists ``out_en`` on
the SFU words of these programs, which they expect.

Cases
~~~~~

``scripts/gen_cases.py`` builds each case from a program and data made from a
fixed seed, runs the model, and writes the case files to ``tests/cases/``.

.. table:: Cases at LANES 2

   ==========  ==========  ======  =====================  ======  =======  ====================================================
   Case        Program     Stride  Draws (vertices)       Output  Sticky   Covers
   ==========  ==========  ======  =====================  ======  =======  ====================================================
   workload    throughput  1       576                    576     0x10000  Throughput figure, power activity
   strides2    throughput  2       513, 64, 5             582     0x10000  Tails, a batch that is full on the ``vtx_last`` beat
   strides3    throughput  3       515, 1, 37             553     0x10000  A draw with fewer vertices than lanes
   strides4    throughput  4       517, 37, 3             557     0x10000  Loop body across word 1023
   lighting    lighting    2       75, 9                  84      0x10000  SFU slots and latency, waits
   skinning    skinning    3       45, 3                  48      0x10000  Index registers, row wrap at 256
   forwarding  forwarding  1       23, 6                  29      0x10000  Lane-masked forwarding
   conflict    conflict    1       5, 2                   7       0x10300  WRITE_CONFLICT and SFU_OVERLAP
   commits     lighting    2       7, 150, 5, 9           171     0x10000  Commit order and partial commits
   draw_gap    throughput  1       256, 21                277     0x10000  A commit offered between two batches of one draw
   specials    specials    1       21, 16, 11             48      0x10000  Special values
   arith       arith       4       64, 37, 96, 1, 57, 45  300     0x10000  Rounding, sticky bits and limits of the multiply-add,
                                                                           SFU operands, loop body across word 1023
   ==========  ==========  ======  =====================  ======  =======  ====================================================

In ``commits``, full commits come before the first two draws. The third draw
has no commit of its own, and a commit of the clip matrix alone is offered
after its first beat, so that it applies to the fourth draw while the second
draw is still in the lanes. The fourth draw therefore reads the new matrix
and the light rows of the first commit. In ``specials``, each draw has its
own commit, with a matrix that produces overflow, invalid products,
cancellation or a NaN. In ``draw_gap``, the commit for the second draw is
offered after the first 128 beats of the first draw, which fill exactly one
batch. The first draw's second batch must still read the first matrix.

In ``arith``, every lane gets its own operand lists, and each draw commits its
own constants. The multiply-add operands are these:

* random mantissas, with the addend 20 to 60 binades from the product or
  close to it,
* an addend that cancels the rounded product and leaves its rounding error,
  which shows every bit of the product,
* a product at a distance X from a rounding tie and an addend of X plus one
  bit just below the product's least significant bit, for every mantissa bit
  of the addend and for addition and subtraction, so that this one bit decides
  the tie, and an addend that makes the sum exactly a tie,
* products just below a power of two, whose rounding carries into the next
  binade, also at 2^128 and 2^-126,
* products around the overflow and flush limits, exact ties, exact
  cancellation, and special values.

The SFU operands are powers of two and their neighbours, 24 values on each
side of 1.0, integers and their neighbours for exp2, magnitudes from 2^-30 to
the largest, and the special operands. The last lane's second write of word 0
subtracts word 0 from -0.0 or from a value a few units away, so that word 0
stays fully visible in that lane too.

Each case ``NAME`` is a set of ``$readmemh`` files, which begin with two
comment lines that name the generator and the case.

.. table:: Case files

   ===============  =========  ==================================================================
   File             Entry      Contents
   ===============  =========  ==================================================================
   NAME.ucode.hex   64 bits    Microcode words 0 to 1023, unused words 0
   NAME.setup.hex   48 bits    AXI writes ``{address[15:0], data[31:0]}`` made before
                               ``CTRL.RUN`` is set, ending with an entry whose top 16 bits are
                               ``ffff``
   NAME.vtx.hex     260 bits   Vertex beats ``{3'b0, last, data[255:0]}``
   NAME.st.hex      160 bits   State beats ``{order[15:0], 7'b0, last, addr[7:0], data[127:0]}``
   NAME.out.hex     260 bits   Expected output beats ``{3'b0, last, data[255:0]}``
   NAME.meta.hex    32 bits    Counts of vtx, st and out entries, LANES, expected STATUS sticky
                               bits (8, 9 and 16), stride, 0, 0
   ===============  =========  ==================================================================

State beat ``k`` may be offered only after ``order`` vertex beats have been
accepted, and vertex beat ``j`` only after every state beat with ``order``
at most ``j``. That fixes the order of transfers at the ports, which is all
that the outputs depend on, so a testbench may add gaps and backpressure
without changing the expected outputs.

Regenerating and checking
~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``make cases`` after a change to the model, the programs or the SFU
reference, and commit the files in ``tests/cases/``. ``make model-test``
runs ``model/selftest.py`` and then ``gen_cases.py --check``, which fails
when a committed case differs from what the generator makes. The self-test
compares the multiply-add with Python floats on exactly representable sums
and with a separate fractions-based rounding on random operands, checks
``unorm8`` and the clip codes, works vertices, forwarding, conflicts, index
registers and commits by hand, and checks the throughput, lighting and
skinning cases against double-precision arithmetic.

To make cases for another lane count, run ``scripts/gen_cases.py --lanes 3
--out DIR``. ``--list NAME`` prints the loop body of a case as text.


Testbench
---------

The self-checking testbench ``tb/medellin_ge_tb.sv`` holds ``medellin_ge`` as
``dut`` with its default parameters and works only through its ports. It is
written from :doc:`specification` and :doc:`interface`. The expected records
of the data path come from the cases above, and the directed tests build
their own expected records from a small program whose results are exact
integers. The AXI4-Lite master is in ``tb/axi_master.svh``, the case replay in
``tb/case_replay.svh`` and the directed tests in ``tb/directed_tests.svh``.

Clocks and stimulus
~~~~~~~~~~~~~~~~~~~

``clk`` runs at the period given by ``+period_ns``. ``axi_clk_en`` is high in
every other cycle, and the testbench rebuilds the bus clock from ``clk`` and
``axi_clk_en`` in the same way as the clock gate, so that its AXI4-Lite master
changes its signals only after the rising edges of ``axi_clk``. Every input
changes a quarter period after a rising edge, and outputs are sampled at the
rising edge. ``+seed`` seeds the random gaps, back-pressure and reset offsets,
so a run repeats exactly. ``+test`` can name several tests separated by
commas (``+test=skinning,output_stall``), which run in turn after one
power-on reset.

A replay loads the microcode through the AXI4-Lite window, two halves per
word. It writes only the words of the loop body and the other non-zero
words, and skips words that already hold the value that the testbench last
wrote there. It then makes the setup writes, clears the sticky bits, sets
``CTRL.RUN`` and offers the vertex and state beats in the order that the case
fixes. Every record taken at the output port is compared with the next
expected one, and the first four that differ are printed with their index
and the words that differ. After the last record the replay waits 64 cycles
for any extra record, and then checks the STATUS sticky bits against the
case, ``INPUT_EMPTY`` and ``OUTPUT_EMPTY``, and ``VERTEX_COUNT`` against the
records taken since the last core reset. It stops the sequencer before the
next case.

.. table:: Traffic shapes of a replay

   =================================  ==========================================================
   Shape                              Ports
   =================================  ==========================================================
   Steady                             A beat is offered whenever the case order allows it,
                                      ``out_ready`` is held high
   Gaps                               60% of the beats are offered at once, the others after 1
                                      to 24 idle cycles. ``out_ready`` alternates between high
                                      for up to 12 cycles and low for up to 6
   Slow vertex source                 4 to 40 idle cycles before every vertex beat, state beats
                                      and ``out_ready`` as with gaps
   Waits before batches close         The beat that closes a batch is held back until all but
                                      the last iteration's records of the earlier batches have
                                      left, and then for up to three loop bodies more, so the
                                      sequencer runs out of work at a batch boundary.
                                      ``out_ready`` is held high
   Drains before state beats          Every state beat waits until the records of all closed
                                      batches have left, and then for three loop bodies more.
                                      After a ``st_last`` beat the next vertex beat waits three
                                      loop bodies. Vertex beats are otherwise steady and
                                      ``out_ready`` is held high
   =================================  ==========================================================

Checks in every run
~~~~~~~~~~~~~~~~~~~

These checks run at every clock edge, whatever the test. A run fails when
any of them fires.

.. table:: Continuous checks

   ====================================  ==========================================================
   Condition                             Check
   ====================================  ==========================================================
   Always                                ``axi_clk_en`` differs from its value one cycle earlier
   ``rst_n`` low                         ``vtx_ready`` and ``st_ready`` are low, and no vertex,
                                         state or output beat is taken. From the second edge on,
                                         ``out_valid`` is low
   ``rst_n`` low, third bus edge on      ``irq`` is low
   ``axi_rst_n`` low, at bus edges       The three ``s_axi_`` ready outputs are low and no response
                                         is taken. From the second bus edge on, ``s_axi_bvalid``,
                                         ``s_axi_rvalid`` and ``irq`` are low
   Output record taken                   It equals the next expected record, and one is expected
   AXI4-Lite write                       ``s_axi_awready`` equals ``s_axi_wready``, neither rises
                                         before both channels are offered, and ``s_axi_bvalid``
                                         comes after both were taken
   AXI4-Lite access                      A response within 400 bus cycles
   ====================================  ==========================================================

Runs
~~~~

The runs are listed in ``design.json``. Each prints progress lines and ends
with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog ends a run that has not
finished after 100,000 cycles.

.. table:: Testbench runs

   ========================  ============  ============================================================================
   Run                       Review        Content
   ========================  ============  ============================================================================
   ``+test=workload``        R4, R5, R9,   ``workload`` case, steady. Prints the throughput figure, and fails when
                             R20           it exceeds 16 cycles per vertex and lane
   ``+test=strides``         R4            ``strides2``, ``strides3`` and ``strides4`` with gaps
   ``+test=lighting``        R3, R9        ``lighting`` with gaps, then with waits before batches close. The
                                           conflict and overlap bits must stay clear
   ``+test=skinning``        R5            ``skinning`` with gaps
   ``+test=output_stall``                  ``workload`` with both output sets filled while ``out_ready`` is low, then
                                           drained under stall patterns. Every cycle with ``out_ready`` high must
                                           take a record while records wait (see below)
   ``+test=forwarding``      R1            ``forwarding``, ``specials`` and ``arith`` with gaps
   ``+test=commits``         R2, R3, R6    ``commits`` with gaps, with a slow vertex source, and with waits before
                                           batches close
   ``+test=conflict``                      ``conflict`` with gaps, then ``irq`` against STATUS and IRQ_ENABLE while
                                           the sticky bits are cleared one at a time
   ``+test=same_edge``       R6            A commit beat taken on the edge of a draw's first vertex beat, once with
                                           the previous draw in the lanes and once idle, then one edge after it (the
                                           commit waits for the next draw, and a further state beat waits for that
                                           swap), then one edge before it
   ``+test=draw_gaps``       R15 to R17    ``draw_gap`` with drains before state beats, so that the commit meets idle
                                           lanes inside a draw, then with gaps. Then a draw of a full and a short
                                           batch with a commit right behind its last beat and no vertex beat after
                                           it: ``st_ready`` must rise again without a further vertex beat, every
                                           record and ``out_last`` must come, and the records read the old
                                           constant. A further draw reads the new constant
   ``+test=core_reset``      R7, R8, R18,  ``rst_n`` in mid-traffic of ``lighting`` in a cycle with an output record
                             R19           offered, every register class read and written during the reset, the reset
                                           values after it, microcode writes at 12 phases around the assertion and
                                           ``LOOP_START`` writes at 7 phases around the release (the response must
                                           agree with the outcome). Single accesses against each cycle around both
                                           edges of ``rst_n``, and microcode and ``IRQ_ENABLE`` writes against
                                           ``rst_n`` pulses of 1 to 3 cycles (see below). A vertex beat, a state beat
                                           and an AXI4-Lite read in the first cycle after the release. A core reset
                                           while the SFU is busy and drops overlapping words, with a draw of SFU words
                                           started at once after it (sticky bits clear, exact results). A core reset
                                           while a commit waits for its draw (``st_ready`` rises, bank 0 is active with
                                           the rows written before the reset). A core reset in a run of 122 words with
                                           no active lane, after the records of both slots in every lane have been
                                           partly written. The following records must hold only their own writes. Then
                                           a full ``lighting`` replay
   ``+test=axi_reset``       R7            Three ``axi_rst_n`` pulses while ``skinning`` runs and background accesses
                                           are in flight. ``ID`` is read from the first bus cycle after each release,
                                           and an IRQ_ENABLE write cut by the reset must be whole or absent
   ``+test=axi``                           Register fields and reset values, writes to read-only registers, unused
                                           bits, byte strobes on registers and on the microcode holding register,
                                           address before data and data before address, DECERR, microcode readback
                                           across the bank boundaries, STRIDE and loop refusals, microcode access
                                           while running, a loop body across word 1023, clearing RUN while batches
                                           wait for the output port, W1C and ``irq``, a write and a read offered
                                           together, a read offered with the address or the data of a write whose
                                           other half comes later, or while its response waits (the read returns the
                                           written value), and ``STRIDE`` written with partial strobes
   ========================  ============  ============================================================================

Sign-off allows twelve runs, so ``design.json`` runs ``skinning`` and
``output_stall`` as one entry, ``+test=skinning,output_stall +seed=13``.

During a core reset, ``ID`` must answer OKAY with its value, because it is
in the AXI domain, and ``CONFIG`` SLVERR at once, like every other core
register.

The interface does not say whether a write counts as offered when only its
address or only its data has been offered. The testbench expects such a write
to be served ahead of a read offered with it or after it, as a whole write is.

Accesses against the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``core_reset`` run places single accesses against each edge of a long
``rst_n``, and two writes against short ``rst_n`` pulses. A small cycle model
in ``tb/core_reset_timing.svh`` predicts every outcome from the core-reset
paragraphs of :doc:`specification` (section "Clocks, resets and modes"). The
reference model leaves resets out, so it needed no change.

The model counts ``clk`` edges from the cycle in which ``rst_n`` moved. These
are its rules:

* The slave's copy of the core reset is seen by its decisions from the third
  bus edge after an assertion. After a release, the core domain leaves reset
  on the second ``clk`` edge, and the copy is seen to end from the third bus
  edge after that one. A core access that the slave takes while it sees the
  reset is answered SLVERR on the same edge, and ``AXI_STATUS.CORE_RESET``
  reads the copy.
* Every other core access is handed over on the edge that takes it. The core
  acknowledges it one ``clk`` edge later for a register, three for a
  microcode write and five for a microcode read.
* Edge R is the first ``clk`` edge after the assertion. The core's registered
  copy of the reset rises on the third edge after the release. An access
  acknowledged on or before R is performed with OKAY. For a register write
  acknowledged on R, the reset clears the register on that edge. An access
  handed over on or after the edge at which the registered copy rises is
  served normally. Any other access changes nothing and is answered SLVERR on
  the edge after R, or on the edge after the hand-over if that comes later.
* The slave registers the answer on the next bus edge, with the data read on
  the acknowledge edge.

.. table:: Single accesses placed against ``rst_n``

   ===============  =========================================  ===================================================
   Access           Target                                     Checked afterwards
   ===============  =========================================  ===================================================
   AXI_STATUS read  ``AXI_STATUS``                             The CORE_RESET bit that the model gives
   Register read    ``LOOP_END``, written beforehand           The data read before the reset, or 0 after SLVERR.
                                                               ``LOOP_END`` reads 0
   Register write   ``IRQ_ENABLE`` with ``DRAW_DONE`` set by   ``irq`` rises before the reset after OKAY, unless
                    a draw (assertion), ``LOOP_START``         the write was acknowledged on edge R, and never
                    (release)                                  after SLVERR. ``IRQ_ENABLE`` reads 0 (assertion).
                                                               ``LOOP_START`` holds the value after OKAY and
                                                               reads 0 after SLVERR (release)
   Microcode read   Lower half of a scratch word               The data, and the word unchanged
   Microcode write  Upper half of a scratch word, after a      The new word after OKAY, the old one after SLVERR,
                    lower-half write (assertion)               and the holding register's upper half (assertion).
                                                               After a release only the upper half is compared,
                                                               since the holding register has no reset value
   ===============  =========================================  ===================================================

Each kind is placed with ``rst_n`` asserted in each of the 14 ``clk`` cycles
from six before the edge that takes the access to seven after it, and
released in each of the 11 cycles from ten before that edge up to it, so
both phases of ``axi_clk_en`` are covered. The point within the cycle is
random. The response code, the bus edge that registers it and the read data
must equal the model's. After each response, ``s_axi_bready`` and
``s_axi_rready`` stay low for 12 bus cycles, and a valid output that rises
in that time fails the run as a second response.

The short pulses hold ``rst_n`` low for exactly 1, 2 or 3 ``clk`` cycles. A
pulse falls at a random point of each of the 15 cycles from the one in which
the write is offered to 14 cycles after it. The write is offered on both
channels at once, either just after a bus edge or one cycle later, and the
slave takes it on the second bus edge after the offer. Each write is
therefore placed 90 times:

* an upper-half write of microcode word 914, after a lower-half write, over
  a word with a known value,
* an ``IRQ_ENABLE`` write of ``DRAW_DONE``, after a draw of one vertex has
  set ``STATUS.DRAW_DONE``, with ``IRQ_ENABLE`` at 0 before it.

Every placement passes a consistency check that needs no model. A microcode
write must leave the new word after OKAY and the old word after SLVERR. An
``IRQ_ENABLE`` write answered SLVERR must leave the register at 0 with
``irq`` low throughout. One answered OKAY must leave the register set, or
must have raised ``irq`` before the reset cleared the register, unless the
model places its acknowledge on edge R. The response, the bus edge that
registers it, the register value and ``irq`` must then also equal the
model's, and a second response fails the run as above. The run prints the
OKAY, SLVERR, inconsistent and off-model counts for each write and phase.

A refused upper-half write must also leave the holding register as it was.
After each microcode write placed against the assertion or a pulse, the run
writes byte 0 of the upper half of word 915 with ``WSTRB`` 1, which copies
the rest of the holding register into that word, and reads it back. Bytes 3
to 1 must hold the judged write's data after OKAY and the upper half that it
would have replaced after SLVERR. The judged write always inverts bit 31 of
that half, so the two cases differ in the bytes that are read. Each wrong
half fails the run, and the sweep lines count them.

The pulse sweep places edge R one or two ``clk`` edges after the hand-over
only three times for each phase. A further loop therefore places an
upper-half write with edge R exactly one and exactly two edges after the
hand-over, for pulses of 1, 2, 3, 6, 12 and 20 cycles, on both phases (24
placements). A placement whose edge R lands elsewhere fails the run. Every
one of them is refused, since the write is acknowledged three edges after
the hand-over.

.. table:: Outcomes of the single accesses (``+seed=18``)

   ===============  ==================  ====================
   Access           Assertion           Release
                    (OKAY, SLVERR)      (OKAY, SLVERR)
   ===============  ==================  ====================
   AXI_STATUS read  14, 0               11, 0
   Register read    8, 6                4, 7
   Register write   8, 6                4, 7
   Microcode read   4, 10               4, 7
   Microcode write  6, 8                4, 7
   ===============  ==================  ====================

.. table:: Outcomes of the writes against short pulses (``+seed=18``)

   ====================  ==============================  ====  ======
   Write                 Offered                         OKAY  SLVERR
   ====================  ==============================  ====  ======
   Microcode upper half  Just after a bus edge           28    17
   Microcode upper half  One cycle after a bus edge      30    15
   ``IRQ_ENABLE``        Just after a bus edge           34    11
   ``IRQ_ENABLE``        One cycle after a bus edge      36    9
   Microcode upper half  Just after a bus edge, edge R   0     12
                         one and two edges after the
                         hand-over
   Microcode upper half  One cycle after a bus edge,     0     12
                         edge R as above
   ====================  ==============================  ====  ======

The run passes on the design with seeds 1 to 8 and 18, at ``LANES = 2`` and
at ``LANES = 3``. No placement is inconsistent or off the model, and the
counts are the same for every seed and both lane counts, because the random
point within a cycle moves no edge.

It fails on the RTL of release 1.0 (``runs/rtl-repair.rst``), and on the RTL
of fafa09c with 38 wrong holding registers (``runs/rtl-repair-holding.rst``).

Output stalls
~~~~~~~~~~~~~

``out_ready`` drives the hold enable of the output register, so the port must
send a record in every cycle in which ``out_ready`` is high and a record
waits. The ``output_stall`` run judges this against records that are known to
wait from the ports alone. It replays ``workload`` with ``out_ready`` low and
offers vertex beats until two batches have closed, which fill both output
sets. It then polls STATUS until ``INPUT_EMPTY`` reads 1, so the sequencer has
read every beat, and waits 64 cycles more for the last retires to reach the
output buffers. From then on every record of the two batches waits, and no
further beat is offered until they have all left. These cycles form one
window of the run.

In each window ``out_ready`` follows a pattern of segments, each a number of
high cycles and then of low cycles:

* an opening segment of its own in each window (6 and 1, then 1 and 3, 4 and
  5, 2 and 2),
* stalls of 1 to 5 cycles after 1 to 7 records (35 segments),
* a record offered every second, third and fourth cycle, 8 times each,
* stalls of 7, 10, 11 and 16 cycles,
* random segments of 1 to 8 high and 1 to 6 low cycles until the window's
  records are covered, after which ``out_ready`` stays high.

A cycle of the window with ``out_ready`` high and ``out_valid`` low is
counted as lost, and a window with a lost cycle fails the run. ``out_valid``,
``out_data`` and ``out_last`` must also hold after a cycle with ``out_ready``
low, and every record is compared with the case as in any replay. The run
prints the lost cycles of each window, and for the first window that has one,
its trace around the first lost cycle (``T`` a record taken, ``.``
``out_ready`` low, ``-`` ``out_ready`` high and ``out_valid`` low). At
``LANES = 2`` the 576 records make windows of 256, 256 and 64 records, and at
``LANES = 3`` windows of 384 and 192.

The run passes with ``+test=skinning,output_stall +seed=13`` at ``LANES =
2`` and in ``make bench-lanes3`` at ``LANES = 3``, with no lost cycle, and
fails on the RTL of release 1.0 (``runs/rtl-repair.rst``). Its stall part
takes about 7,000 cycles at ``LANES = 2``.

Unit clock gate checks
~~~~~~~~~~~~~~~~~~~~~~

The clock gates that valid bits open, those of each lane's pipeline, each
lane's clip and pack logic and the SFU, change nothing that the ports show.
``tb/unit_gate_checks.sv`` therefore binds a check into every instance of the
clock gate cell ``ICGx1_ASAP7_75t_L`` and picks these gates by instance name,
so it finds them both in the RTL and in the flattened netlist that the mutant
check simulates. At every ``clk`` edge it judges the enable that the gate
takes for that edge, ``ENA`` or ``SE``, in windows that the testbench sets
from its own traffic. A run also fails when the bind finds fewer than four
such gates, so a renamed cell or instance can't leave the checks empty.

.. table:: Clock gate windows

   =============================================  ============================  ========
   Window                                         Gates                         Required
   =============================================  ============================  ========
   16 cycles after the power-on reset, and the    Lanes, clip and pack, SFU     Closed
   64 cycles after the last record of a replay
   ``+test=workload`` after the power-on reset    SFU                           Closed
   (the throughput program has no SFU word)
   ``rst_n`` low, from cycle 9                    SFU                           Open
   =============================================  ============================  ========

The checks run as an extra bench of the sign-off configuration, the main
testbench with this file added and ``+test=workload`` as its run. The main
testbench itself keeps to the ports, because sign-off's design check refuses a
bench that reaches into the design, and a bind counts as reaching in. An extra
bench counts for the mutant and coverage checks, but not at a release.

The checks pass on the design in every run of the testbench. They fail on a
copy of the RTL whose lane gates have their test enable inverted (a lane gate
open in the 16 cycles after the power-on reset) and on one whose SFU gate
lacks the reset term (the SFU gate closed while ``rst_n`` is low). The count
fails on a copy of the checks that looks for other instance names, with 0
gates found.

Running
~~~~~~~

You run the testbench through sign-off, from the project's root::

   signoff run signoff/medellin_ge.toml --only design,bench

The build took 146 seconds on a loaded machine, and the runs together
simulate 158,228 cycles. The log of
each run is in ``build/signoff/medellin_ge/bench/``, beside a ``.cmd`` file
that repeats it.
A run that fails stays in the list, and its key stands in ``tb/pending`` with
the reason until the design passes it.

Sign-off builds the testbench at the default ``LANES = 2`` only. To run it at
three lanes, use::

   make bench-lanes3

The target makes the cases for three lanes with ``scripts/gen_cases.py
--lanes 3`` in ``build/bench-lanes3/cases``, builds the testbench with
Verilator and ``BENCH_LANES=3`` defined, which sets the parameter of ``dut``,
and passes the cases to each run with ``+cases=``. It runs the runs that
``LANES3_RUNS`` lists (``core_reset`` and ``output_stall``) with ``+seed=18``, and
fails when a run does not end with ``BENCH PASS``, times out, or a tool or
file is missing. The build is unoptimized, so the target takes 40 seconds,
and CI runs it with the unit benches.

The workload prints ``FIGURE lane_cycles_per_vertex`` as the specification
defines it. At ``LANES = 2`` the 576 vertices make four full batches of 128
and a short one of 64. The figure is the number of cycles from the edge that
takes record 0 to the edge that takes record 384, the first of the fourth
batch, divided by the 192 vertices per lane of the first three batches. The
run also prints the cycles of each full batch, so that a cost at the batch
boundary shows by itself. An earlier form, from the first record to the last
divided by 288, let a boundary cost hide behind the fill of the pipeline and
the short last batch. The run fails when the figure exceeds the 16 cycles of
the specification.

The sign-off fault ``tests/faults/extra_word_per_batch.patch`` makes the last
pair of every batch issue one word past ``LOOP_END``. Each full batch then
takes 1,025 cycles instead of 1,024, the figure reads 16.02 and the workload
run fails (``signoff run signoff/medellin_ge.toml --only faults``, 1 of 1
items passed). The fault names the workload run and not the throughput goal,
because sign-off does not accept the goals check as the check that catches a
fault.

The mutant check runs with ``--only mutants``. Two kinds of mutant change
nothing that the ports can show, so the main testbench can't catch them:

* A lane's pipeline clock gate forced open. Every lane register that an active
  word uses is loaded while the lane holds that word, and the index register
  has its own load enable, so the extra clock edges only load values of
  inactive words, which no write, record or SFU operand takes.
* The SFU clock gate left closed during a core reset. The gate is closed only
  while the SFU is idle, and then its control flip-flops already hold their
  reset values. The open gate matters only for a power-up state with the SFU
  idle but its control flip-flops set, which no port can produce.

The unit clock gate checks catch both. With them, the draw of the current RTL
loses 1 of 30 mutants over all modules and none of 20 in control logic,
against 3 of 30 by the main testbench alone. The survivor is a write enable of
a register-file copy held high. The write mask is zero whenever neither W nor
the SFU writes, because the SFU's write lane is zero while its write valid is
low, so the held enable writes nothing.

Coverage runs with ``--only coverage``. The twelve runs reach 99.2% of the
RTL's lines and 98.3% of its branches (whole sign-off run of
``runs/signoff-second.rst``), against 90% for each, with no exclusion. The
items not reached are eight entries of the SFU's coefficient table that no
test operand selects, and the scan bypass of the reset synchronizers. CI runs the
bench, the mutants and the coverage as three sign-off calls side by side
(``make ci``).

What is not checked
~~~~~~~~~~~~~~~~~~~

* A write of 1 to a sticky bit on the edge at which the bit is set, since that
  edge can't be placed from the ports.
* Whether a register write acknowledged on edge R of a core reset was
  performed, since the reset clears the register on that edge. The
  ``core_reset`` run accepts OKAY there because the model places the
  acknowledge on R.
* The wrap of ``VERTEX_COUNT`` at 2^32.
* A lane's clock gates while a batch holds no vertex for that lane. The unit
  clock gate checks judge only the idle windows.
* A register-file write enable held high, as listed above for the mutants.
* A ``vtx_last`` beat inside a vertex, whose other beats read unspecified data.
* Lane counts other than the default, apart from the runs of
  ``make bench-lanes3``. The testbench reads ``CONFIG.LANES`` and refuses a
  case made for another count. ``LANES = 1`` is not run.
* The ``shift`` mode. ``scan_mode`` and ``scan_enable`` are held at 0, and scan
  is covered by the scan shift simulation.


Project checks
--------------

Three scripts of the project cover the targets that sign-off does not
measure. ``tests/checks.mk`` runs them and holds their limits, which are the
specification's. Run all three from the project's root::

   make project-checks

Each target can also be run alone (``scan-sim``, ``x-check``,
``physical-check``). They read the final database
``build/flow/results/asap7/medellin_ge/base/6_final.odb`` unless you give
another one with ``CHECK_DB=`` (or a netlist with ``CHECK_NETLIST=``). Their
work files go to ``build/checks/``. Each script prints its progress and ends
with a PASS or FAIL line, and a failure exits non-zero. A missing tool, file
or limit, a crash and a report that can't be read are failures.
``project-checks`` runs all three and fails after the last one if any failed.

.. table:: Project checks

   ==================  ===============================  ========================================================
   Target              Script                           Limit
   ==================  ===============================  ========================================================
   ``scan-sim``        ``scripts/scan_shift_sim.tcl``   Every bit shifted through each of the 8 chains arrives
                                                        at its ``scan_out`` with the chain's latency and
                                                        inversion, and every flop holds the bit of its place
                                                        in the chain file
   ``x-check``         ``scripts/x_check_sim.tcl``      No control output is unknown after the resets
   ``physical-check``  ``scripts/check_physical.tcl``   Placed cells within 10% of 50,000, at most 35% SLVT
                                                        cells, starting utilization within 1 point of 53%
   ==================  ===============================  ========================================================

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

The script writes the netlist of the database with OpenROAD, builds a model of
every cell from the functions in the slow corner's Liberty with Yosys, and
simulates the netlist in Icarus with ``tests/scan_shift_tb.sv``. The clock
gate model is ``tests/icg_model.sv``, and the macros use the models in
``macros/``. ``scan_mode`` and ``scan_enable`` are 1, the resets are held
inactive and ``clk`` runs at the 10 ns shift period.

Every chain gets the same sequence of blocks, each as long as the longest
chain: a single one, a repeated 0011, and one block for each bit of a code
made of the chain number and the flop's place in the chain. At the end of
each block the testbench compares the output of every flop named in the
flow's ``scan_chains.txt`` with the bit that its place should hold, so the
codes tell apart any two flops of the design. Every ``scan_out`` bit is
compared as well, after a latency of the chain's length. The scan flop
``SDFHx1`` has only an inverted output, so the data inverts at every flop,
and a chain of odd length delivers its input inverted. The script also fails
when the chain file holds a different number of flops from the netlist's scan
flops. Icarus is four-state, so a scan input left open shows as an unknown
bit and fails.

The simulation takes about 11 minutes for the placed design, almost all of it
in Icarus. A netlist compiled by Verilator ran in under a second, but took
15 minutes to build on four threads and is two-state, so the check uses
Icarus.

Four-state check after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/x_check_tb.sv`` simulates the RTL of ``design.json`` in Icarus
(``-g2012``) with both resets low for 20 cycles from time zero, then releases
them. From cycle 8 on, in the middle of every ``clk`` cycle, it requires a
known value on every ready and valid output, ``out_last``, ``irq``,
``s_axi_bresp``, ``s_axi_rresp`` and ``scan_out``, and on ``out_data`` and
``s_axi_rdata`` while their valid is high. The run reads every register
class, replays the ``commits`` case (a matrix-only commit between full ones,
design review R2) and compares its 171 records with the case, then resets
the core domain alone and the AXI domain alone and reads the registers again.
It takes under a minute. Its later core reset comes after the case has
finished, when no record is partly written, so it can't show a flip-flop that
a reset misses behind a closed clock gate. The ``core_reset`` run of the
testbench covers that case (design review R19).

The RTL compiles in Icarus 13.0 as it is. Icarus prints ``sorry: constant
selects in always_* processes are not fully supported`` for
``ge_fma_round.sv``, ``ge_unorm8.sv``, ``ge_clip_test.sv`` and
``ge_sfu_prepare.sv``. That only widens the sensitivity of those blocks.
Icarus can't compile the concurrent assertion on ``axi_clk_en`` in
``medellin_ge.sv``, so the script passes ``-gsupported-assertions`` and that
assertion is left to the testbench on Verilator.

Size, threshold and clock check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_physical.tcl`` reads the database in OpenROAD with the slow
corner's Liberty. It counts placed cells without taps, fill and decap, and
holds the count to 50,000 within 10% and the share of SLVT cells to 35%. It
gives the utilization over the L (the die polygon): the starting one, from
the synthesized cells and macros of ``1_synth.odb``, and the current one at
the database's stage. The starting utilization must lie within one point of
53%, and the flow's ``TARGET_UTILIZATION`` must equal 53.

On a database with a clock tree (the clock port then drives no flop
directly), the script also reports for each clock the insertion delay and
skew over its registers, the mean arrival of the macro clock pins against
the registers' mean, and the spread of the clock arrivals at the registers
on port paths, with placement parasitics at the slow corner. The
specification sets no limit on these figures, so they are reported only.
Sign-off's ``clocks`` check holds the port registers to its own limit.

Results
~~~~~~~

The scan simulation and the physical check were run on the placed database
(``3_place.odb``) of run ``place-third``, which has no clock tree yet, and
the four-state check on the RTL of the same checkout. ``make
project-checks`` took 13 minutes. None of the checks has run on a final
database.

.. table:: Project checks on the placed database

   ==================  =============================================================  ======
   Check               Figure                                                         Result
   ==================  =============================================================  ======
   ``scan-sim``        8 chains of 661 and 660 flops (5,281 scan flops), 79,215       PASS
                       flop states and 79,335 ``scan_out`` bits compared, no
                       mismatch
   ``x-check``         7,332 cycles checked, 39 register reads, 171 of 171 records    PASS
                       equal to the case, no unknown output
   ``physical-check``  46,253 placed cells (7.5% under 50,000), no SLVT cell,         PASS
                       starting utilization 52.8%, now 54.6% of 45,276 um2
   ==================  =============================================================  ======

Each script was seen to fail on a bad input:

* ``scan-sim`` on two copies of the placed netlist. In the first, the scan
  input of the flop at place 300 of chain 2 was left open. ``scan_out[2]``
  was then unknown from edge 659 on, and 5,415 flop states differed. In the
  second, the scan inputs of the flops at place 200 of chains 1 and 4 were
  exchanged, which keeps both chains' lengths. Chains 1 and 4 then differed
  from the 13th block on, the first whose code holds a chain bit in which
  they differ (1,844 flop states and 2,644 ``scan_out`` bits).
* ``x-check`` on a copy of the RTL whose AXI slave does not reset its
  response code. ``s_axi_bresp`` and ``s_axi_rresp`` were unknown from
  cycle 8 until the first response, 48 unknown values in all.
* ``physical-check`` on a copy of the placed database with two fifths of its
  cells swapped to SLVT (39.9% against 35%), and on a missing database.

The clock figures were only exercised on a clock tree built outside the
flow, so they have no project figure yet.
