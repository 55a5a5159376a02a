Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each worked concrete cases through it and reported
the faults that they could show. The table keeps every finding with its fix
and the test or run that covers it. A cover marked *planned* has not run yet.
Rows R16 to R20 come from a second reading of the plan and the requirements,
made without running anything. Each of their cases was then built as a test
and run on the RTL. Rows R21 to R24 come from a reading of the routed block
and its first whole sign-off run, rows R25 to R29 from the plan of the
production-stepping ECO and its first runs, and rows R30 and R31 from the
clean build of d4c7b53, its ECO and their sign-off runs, rows R32 and
R33 from the ECO of the clean build of c00982c, rows R34 to R36 from
the threshold swaps and the routes that followed it, rows R37 and R38
from the second hold round with the changed nets routed alone, rows R39
to R41 from tests of the laid-out release 1.0 with short core resets and
output stalls, and row R42 from a test of the repaired RTL with core
resets against upper-half microcode writes.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Skinning writes r5 in lane 0 only and then in lane 1 only. A both-lane
       read of r5 eight words later took lane 1's value for lane 0 too,
       because forwarding matched the register number alone.
     - High
     - W and W2 carry a write bit per lane, and a lane forwards only from its
       own writes.
     - Bench run ``forwarding``: masked producers at distances 6, 7 and 8 in
       each lane, against the model. Passes (a3ea1b5).
   * - R2
     - A matrix-only commit left the shadow bank's other rows from two commits
       earlier, or unknown after power-up.
     - High
     - The interface states that unwritten rows keep their contents from two
       commits earlier, and every commit must write every row that its draws
       read.
     - Bench run ``commits`` with a matrix-only commit between two full
       commits. Passes (a3ea1b5). Four-state simulation in Icarus
       (``make x-check``) that replays the ``commits`` case and finds no
       unknown control output. Passes on the RTL of a3ea1b5.
   * - R3
     - With an SFU write slot 8 words out, a one-cycle wait at a buffer swap
       let the SFU run on while issue stopped, so an SFU write met a W write
       that the microcode had kept apart.
     - High
     - Waits happen only at an iteration boundary with no active work in
       flight. Until that work has retired the sequencer issues flush
       iterations, the loop body with every lane inactive, so the static
       schedule holds across every wait (see R15 for why the pipeline is not
       frozen instead).
     - Bench run ``lighting`` with gaps inserted before batches close: the
       conflict bit stays clear and results match the model. Passes
       (a3ea1b5).
   * - R4
     - Stride 3 gave 21 vertices per lane and an odd tail for the two-vertex
       loop, 16.3 to 16.8 cycles per vertex.
     - Medium
     - A full batch holds an even count per lane: 64, 32, 20 and 16 for
       strides 1 to 4.
     - Bench run ``strides``: strides 2, 3 and 4, each with a draw of over
       512 vertices and odd tails. Passes (a3ea1b5). Only the stride-1
       workload prints the throughput figure (16.00, measured as R20
       describes, 5629e01).
   * - R5
     - Passing color through took a 17th input-buffer read per vertex.
     - Medium
     - The emit takes its element from the beat that the same word reads.
     - Bench run ``workload`` with color in the position's beat (16.00
       cycles per vertex per lane, 5629e01), and the ``arith`` and
       ``lighting`` cases, which emit from other beats. Pass (a3ea1b5).
   * - R6
     - A commit for draw N+2 that arrived while draw N was in the lanes was
       applied to draw N+1.
     - High
     - A commit applies to the first draw whose first vertex beat is accepted
       after the ``st_last`` beat, with the same-edge case stated.
     - Bench run ``commits``, repeated with the vertex source slowed, against
       the model, and run ``same_edge`` with the commit one edge before, on
       and after a draw's first beat. Pass (a3ea1b5).
   * - R7
     - A ready output from a synchronous-reset flip-flop took a beat on the
       edge at which the buffer pointers reset, and the beat was lost.
     - High
     - Every ready output is gated by its domain's synchronized reset.
     - Bench assertion that no handshake completes while a port's reset is
       low, with resets at random offsets in the cycle, in runs
       ``core_reset`` and ``axi_reset``. Pass (a3ea1b5). The assertion caught
       ``out_valid`` and ``s_axi_rvalid`` on a reset edge, since fixed.
   * - R8
     - A status read during a long core reset hung the bus.
     - Medium
     - Core register and microcode accesses complete at once with SLVERR
       while the core is in reset, and ``AXI_STATUS.CORE_RESET`` shows it.
     - Bench run ``core_reset``: every register class during the reset and a
       write at each phase around it. Passes (a3ea1b5).
   * - R9
     - A schedule made for two lanes collided at three, because SFU writes
       and indexed constant reads take one slot per lane.
     - Medium
     - ``CONFIG.LANES`` is readable, the specification gives the
       lane-dependent timing for each value, and the test microcode is
       generated for the chosen value.
     - Lighting and skinning cases at ``LANES = 2`` with the conflict bit
       clear. Pass (a3ea1b5). Synthesis at one, two and three lanes in
       ``runs/lanes.rst``.
   * - R10
     - About 3,100 macro inputs need 50 ps of hold. Repaired just above zero,
       they fail together when hold uncertainty rises to 10 ps, and the repair
       would pass the ECO's 4% cap.
     - High
     - Macro clock pins are clocked about 60 ps early so that skew meets their
       hold. The base is repaired with the flow's ordinary margins, and the
       hold-buffer share counts base and ECO together.
     - Timing of the routed base with 10 ps hold uncertainty and a 125 ps
       transition limit (``make flow-margin-timing``, ``runs/route-second.rst``,
       e868c69): the macros are clocked 66 ps ahead of their registers and no
       macro input is among the failing endpoints. Hold fails on 256
       endpoints at FF (worst -17.6 ps, scan inputs) and 366 pins exceed
       125 ps at SS. The 4,515 hold buffers are 5.0% of the cell area.
   * - R11
     - A bus clock divided outside the block lagged ``clk`` by the divider's
       delay, which the constraints could not see.
     - High
     - One clock port. ``axi_clk`` is generated inside by a clock gate,
       opened by ``axi_clk_en``.
     - Bench assertion on the ``axi_clk_en`` contract, in every run.
       ``signoff run --early`` holds both modes' constraints with the
       generated clock (603901a). The whole sign-off run on the routed
       layout times ``axi_clk`` from the gate in both modes: its port
       registers lie within 8 ps of their mean, and no AXI path misses
       (``runs/signoff-first.rst``, e868c69, with the shift SDC of d2d45c4).
   * - R12
     - One feed point per bump understated the drop at the 64x256 macro
       columns, which draw about 2 W/mm2 (3.5 to 4.5% by the kit's figures).
     - Medium
     - Each bump feeds the M9 straps under its 16 um pad, and the mesh is
       designed from each region's drop budget.
     - IR run of the whole sign-off with the bump map as sources, and each
       region's drop read from its voltage reports (``make ir-regions``):
       at most 11.8 mV (1.69%) on VDD and 20.5 mV (2.92%) on VSS, at a
       register-file copy in the southwest quarter, against 3%
       (``runs/signoff-first.rst``, e868c69).
   * - R13
     - South-edge pins on M4 and M6 could not enter the block, because those
       layers run horizontally.
     - Medium
     - South and notch pins on M5 and M7, west pins on M4 and M6.
     - CI floorplan check (``scripts/check_floorplan.tcl``) of each pin's
       layer against its edge. Passes (603901a), and fails on a vertex pin
       moved to the south edge on M4 (``runs/check-faults.rst``).
   * - R14
     - The reviewer asked for a cell limit of 50,000 and a locked limits file
       for the ECO.
     - Not adopted
     - The locked cell limit is a ceiling on the synthesized count, because
       synthesis settings alone move it by half. The placed count is held to
       about 50,000 by ``LANES`` and the project's own figure. The ECO's
       targets are a late change and stand in its own sign-off configuration.
     - Size run in ``runs/lanes.rst`` (46,253 placed cells before the clock
       tree), and the ECO's own sign-off (*planned*).
   * - R15
     - Found while writing the specification. With R3's first fix, every wait
       froze the pipeline. At the end of a draw the sequencer waits for the
       next batch, so the last vertices stayed frozen in the pipeline until
       another draw arrived, and ``out_last`` never came.
     - High
     - Waits happen only with an empty pipeline. Flush iterations drain the
       active work first, as R3 describes.
     - Every bench case ends its last draw with no further input and waits
       for every record and ``out_last``. Passes (a3ea1b5).
   * - R16
     - A draw of 256 vertices at stride 1 pauses after its first batch of
       128, the lanes drain it, and the commit for the next draw arrives. The
       plan swapped the banks at once whenever no batch was in flight, so the
       second half of the draw would have read the next draw's constants.
     - High
     - A commit swaps at once only when the port is between draws (its last
       accepted beat carried ``vtx_last``) and the input buffers hold no
       beat (``STATUS.INPUT_EMPTY`` is 1). A pause inside a draw is not between draws. The RTL already
       worked so, and the specification now says it in words.
     - Bench run ``draw_gaps``: case ``draw_gap`` with the lanes drained
       before the commit, then with gaps, against the model. Passes
       (5629e01). Fails on a copy of the RTL whose immediate swap
       ignores the draw boundary.
   * - R17
     - With waits that freeze the pipeline, a commit offered right after a
       draw's last beat waits for that draw's last batch, which never
       finishes without another draw. A source that sends state before more
       vertices then stalls for good.
     - Medium
     - Flush iterations finish the last batch (R15), and the commit then
       swaps at once because the port is between draws.
     - Bench run ``draw_gaps``: a full and a short batch with a commit right
       behind the last beat and no further vertex beat. ``st_ready`` rises,
       every record and ``out_last`` come with the old constant, and the
       next draw reads the new one. Passes (5629e01). Every replay also
       ends its last draw with no further input (R15).
   * - R18
     - The plan says that the AXI port also waits while the core domain is in
       reset. That contradicts R8, and a status read during a long core reset
       would hang the bus.
     - Medium
     - The specification keeps R8's rule alone. Core registers and the
       microcode answer SLVERR at once, and ``ID`` and ``AXI_STATUS`` answer
       OKAY.
     - Bench run ``core_reset``: every register class read and written
       during the reset, each core access answered within 8 bus cycles,
       ``ID`` OKAY and ``CONFIG`` SLVERR. Passes (5629e01).
   * - R19
     - A flip-flop with a synchronous reset behind a valid-driven clock gate
       is not reset while its gate is closed. A core reset while the packer
       holds part of a record and no word is active would pass that part on
       to the next record.
     - High
     - While the core reset is asserted, every unit gate is open or has no
       flip-flop with a reset behind it. The record's written bits run on the
       ungated clock, and the reset holds the SFU gate open. The RTL already
       met this, and the specification states the rule.
     - Bench run ``core_reset``: a reset in a run of 122 words with no active
       lane, after both slots of every lane are partly written, then exact
       records and a ``lighting`` replay against the model. Passes
       (5629e01). Fails on a copy of the RTL whose written bits sit
       behind the record gate.
   * - R20
     - The plan timed throughput from the first output beat to the last. The
       filling of the pipeline and the short last batch of the workload gave
       27 cycles of slack, so a design that lost six cycles at every batch
       boundary (16.09 cycles per vertex in steady state) still read 15.99.
     - Medium
     - The figure runs from the first record of the first batch to the first
       record of the last full batch, divided by the vertices per lane of the
       full batches between them.
     - Bench run ``workload``: 16.00 (3,072 cycles over 192 vertices per
       lane, 1,024 cycles for each of three full batches) against the limit
       of 16.0. Passes (5629e01).
   * - R21
     - The AXI domain read the core's synchronized reset, which asserts
       asynchronously, straight into its next-state logic. An assertion
       close to a ``clk`` edge could leave its flip-flops disagreeing, for
       example an access handed to the core and also answered with SLVERR.
     - High
     - The slave samples the core reset through two flip-flops on
       ``axi_clk`` (``u_axi_slave.core_reset_sync``), and only the second
       one drives it. CORE_RESET and the slave's own SLVERR answer start at
       the second ``axi_clk`` edge after assertion, as the specification
       states. An access already handed over is answered by the core alone
       (R39). The crossing check takes the core synchronizer's output as a ``clk``
       signal, so no ``[[crossing]]`` entry can list the stages (both kinds
       tried fail with "matches no crossing", ``runs/synth-names.rst``).
     - Bench run ``core_reset``: the core reset asserted in each of 14 clk
       cycles around the edge that takes an access, and released in each of
       11, on both phases of ``axi_clk_en``, for five kinds of access, each
       checked for its response, its bus edge, read data, no second response
       and the state afterwards, and short pulses (R39). Passes. In
       zero-delay simulation every flip-flop already saw one value of the
       reset, so a copy of the RTL with the old asynchronous read differs
       in timing only (50 errors of the long-reset placements).
   * - R22
     - The specification requires valid-driven clock gating of idle lanes
       and the SFU, and no test looked at the gates, so a mutant that holds
       the SFU's gate open survived.
     - Medium
     - No design change. The bench asserts that each unit's gate is closed
       whenever its unit has no valid work.
     - Extra bench run ``workload`` with ``tb/unit_gate_checks.sv`` bound to
       the clock gate cell: the SFU's gate closed through the whole
       position-only workload, every unit gate closed in the bench's idle
       windows, the SFU's gate open while ``rst_n`` is low. Mutants 22 and
       25 (lane gate held open, SFU gate's reset term stuck) now die; 29 of
       30 are caught. A lane's gate is not checked during a batch with no
       vertex for that lane.
   * - R23
     - The throughput figure had never been seen to fail, so a design that
       loses cycles could still pass it.
     - Medium
     - A fault in the sign-off configuration makes the design lose one cycle
       per batch and must turn ``goals`` to failing.
     - ``[[fault]]`` ``tests/faults/extra_word_per_batch.patch`` (one word
       past ``LOOP_END`` at the last pair of each batch): caught by the
       ``workload`` run, which now fails above 16.0 cycles per vertex (16.0156
       with the fault). The command does not accept ``goals`` as the check
       that catches a fault, so the bench run carries the limit.
   * - R24
     - A run record named later work by the name of a plan outside the
       repository.
     - Low
     - The record now says that each miss stays listed until it is closed.
     - ``runs/signoff-first.rst`` (4cee1d5).
   * - R25
     - A hold buffer of the ECO lengthens a path that the base closed with
       little setup margin: the base's worst setup path at SS keeps 14.4 ps.
     - High
     - The base repairs setup with a 15 ps margin at global route. The ECO
       puts a hold buffer only on each endpoint listed under 3 ps at its own
       corner, and then repairs setup with a 5 ps margin, keeping the hold
       buffers.
     - ECO sign-off, ``slack`` at SS, TT and FF in both modes
       (``runs/eco-first.rst``).
   * - R26
     - The SDC can set the 125 ps limit only on the whole design, and
       OpenSTA holds the clock tree's pins to it too, while the ECO may not
       touch the tree. A branch net of lane 0's gated clock reached 169 ps.
     - High
     - The base's clock step splits every branch net over 100 ps estimated,
       which brought lane 0's branch under the limit. Two leaf-buffer inputs
       of the register tree, on a net of two loads that the split did not
       take, stayed at 130 and 135 ps (``runs/eco-first.rst``); the split
       takes such nets since c00982c (R31).
     - ECO sign-off, ``electrical`` (``runs/eco-first.rst``: open;
       ``runs/signoff-fourth.rst``).
   * - R27
     - The base's final database has fill and decap cells in every free
       site, so new cells have nowhere to go, and taking the fill out
       counts as removing start cells.
     - Medium
     - The repair takes the fill out first and puts it back around the new
       cells. The frozen check does not count fill cells, so the ECO's
       configuration needs no exception for them (one that named
       ``FILLER_*`` failed as matching no change).
     - ECO sign-off, ``frozen`` (``runs/eco-first.rst``).
   * - R28
     - A cell resized by the repair can overlap its neighbours, and
       legalizing it would move a start cell.
     - Medium
     - Every other cell is locked during legalization, and a resize that
       does not fit in place is undone (5 of 18 in the ECO).
     - ``make eco-checks`` (no flop, macro or clock cell moved) and the ECO's
       frozen placement (``runs/eco-first.rst``).
   * - R29
     - The repair session did not apply the flow's barred cells, so the
       first ECO run buffered long nets with HB1xp67 delay cells and left
       250 pins over 125 ps, up to 310 ps.
     - High
     - The session applies ``DONT_USE_CELLS`` as every flow step does
       (841cbb6).
     - The second ECO run (``runs/eco-first.rst``).
   * - R30
     - The base had 55,317 placed cells, 10.6% over the specification's
       50,000, because its hold margin was met with 8,002 BUFx2. Freeing
       the kit's delay cells for hold lets the repair put a slow cell where
       the setup margin is thin: ``HB4xp67`` delays about 69 ps at SS
       against BUFx2's 26 ps.
     - Medium
     - ``flow/hold_cells.tcl`` repairs setup with the delay cells barred and
       hold with them freed, then hold once more with BUFx2. The hold repair
       runs without ``-allow_setup_violations``, so it refuses a cell that
       would make a setup path fail.
     - Project check ``cells`` and sign-off ``slack`` at SS in both modes
       on the clean build of c00982c (``runs/signoff-fourth.rst``).
   * - R31
     - The clock step split only branch nets of four loads and more, so a
       trunk net with a 130 um wire to two leaf buffers read 136.7 ps at SS
       routed. The ECO may not change the tree, and its 125 ps limit holds
       the tree's pins too (R26).
     - High
     - The split takes nets of two loads and more, puts each new buffer at
       the mean of its loads and the driver, and runs again after balancing.
     - ECO sign-off, ``electrical`` at SS, TT and FF on the clean build of
       c00982c (``runs/signoff-fourth.rst``).
   * - R32
     - Two neighbouring cells are both resized by the ECO. The first keeps
       its larger size, the second is undone because it would overlap, and
       the first then overlaps the second's old footprint; the legalizer
       moves cells of the start, which the frozen placement forbids. The
       first check moved 5 cells of the start, and the second stopped in
       legalization on such a pair.
     - High
     - Every cell of the start holds its footprint, a resized one its
       footprint before the resize, and a resize is kept only if its larger
       footprint lies inside a row and meets no other footprint. Every cell
       of the start stays locked while the new cells are legalized.
     - The repair's own count of moved start cells, ``make eco-checks`` and
       the ECO's sign-off, ``frozen`` (``runs/signoff-fourth.rst``).
   * - R33
     - The ECO's repair reads the extraction of the routed start, which has
       no parasitics for the nets that the repair makes. The timer falls
       back to wire-load models for them, so a new BUFx2 drove 7 loads over
       88.8 um and read 131.8 ps at SS once routed.
     - High
     - ``eco/slew_swap.tcl`` gives the driver of each data net with a pin
       over 122 ps on the routed ECO the next faster flavour of the same
       footprint, which keeps every wire: three swaps on the ECO of
       2b42624 (``runs/eco-swap.rst``). Judging the new nets on
       global-route parasitics before the detailed route would be the fix
       at the cause; it is not built.
     - ECO sign-off, ``electrical`` at SS, and ``make eco-data-slew``
       (``runs/signoff-fourth.rst``: open; ``runs/eco-swap.rst``).
   * - R34
     - A threshold swap speeds up every path through the swapped cell. At
       FF the ECO left hold at +0.2 ps with 10 ps of uncertainty, so a swap
       on a short path could make hold fail where the slew check passes.
     - Medium
     - The swaps are chosen at the slow corner; a session with the fast
       corner alone then reports hold through each swapped cell and fails
       the ECO stage on any hold slack under zero. Seen failing with 30 ps
       of hold uncertainty (``runs/check-faults.rst``).
     - The swap step's hold check and the ECO's sign-off, ``slack`` at FF
       in both modes (``runs/eco-swap.rst``).
   * - R35
     - A swap must leave the routed wires valid. A flavour with other pin
       shapes would leave wires off their pins, and a session that writes
       the database after an extraction changes the wires' encoding: the
       GDS written from such a database lost four short M2 pieces.
     - High
     - The step swaps only between masters whose outline and pin shapes
       are equal, and the session that writes the database extracts
       nothing.
     - ECO sign-off, ``lvs`` (``gds/wires``) and ``drc``
       (``runs/eco-swap.rst``: failed once, then passed).
   * - R36
     - The ECO's hold list is read on the start, but the route after the
       repair moves wires of the base's nets and the clock nets that it
       spaces. With the changed nets routed alone, a scan-in pin of lane 1
       went from +26.1 ps of hold at FF to -0.3 ps: its hold cell's
       rerouted nets took 8.5 ps off the data and the spaced clock net put
       the capture edge 5.2 ps later.
     - High
     - The swap step's hold check with the fast corner alone fails the ECO
       stage on it, and did (``runs/eco-swap.rst``). The ECO clears every
       wire again, which left +0.2 ps on the same start. A second hold
       round that lists hold on the routed repair is built as an option
       (``ECO_HOLD_ROUND = 1``): it mended this pin, but the ECO failed
       sign-off for R37, so it is off.
     - The swap step's hold check and the ECO's sign-off, ``slack`` at FF
       (``runs/eco-swap.rst``, ``runs/signoff-fifth.rst``,
       ``runs/eco-hold-round.rst``).
   * - R37
     - A clock net that the repair gives double spacing is routed again
       among the kept wires of its neighbours when only the changed nets
       are routed. The lane clock net of lane 1 came out 12 um longer with
       70 more vias and 24 um on M7, read 138.7 ps at a leaf buffer against
       the 125 ps limit, and delayed lane 1's capture clock enough for a
       scan-in path to miss hold by 1.2 ps at FF.
     - High
     - Open. A repair without the spacing, with every clock net's wires
       held through the route, was tried at 29e073b and did not converge
       (``runs/eco-held-wires.rst``). The flow's ECO is release 1.0's,
       which clears every wire, keeps the net within 2 um of its base
       length and passes.
     - ``make eco-rerouted-nets``, which fails on any clock net whose wire
       or rule differs from the base's, and the ECO's sign-off,
       ``electrical`` and ``slack`` (``runs/eco-hold-round.rst``: failed;
       ``runs/eco-held-wires.rst``: stopped, not converging).
   * - R38
     - The ECO keeps the clock tree's cells, places, pins and nets, but not
       its wires: the full reroute draws every clock net again, and a
       route of a few changed nets moved eight nets of the clock trunk.
       Sign-off's skew figure went from 76.9 ps in the base to 67.5 ps in
       the ECO, so the ECO's clock arrivals are not the base's.
     - Medium
     - Open. Holding the clock wires as special nets through the route
       was built at 29e073b, but the held wires alone left 80 spacing
       violations on M1 and M2 that the router could not clear, and the
       ECO's route did not converge (``runs/eco-held-wires.rst``). The
       flow's ECO still redraws them.
     - ``make eco-rerouted-nets`` (clock nets' wires against the base's)
       and the ECO's sign-off, ``frozen``, ``clocks`` and ``slack``
       (``runs/signoff-fifth.rst``, ``runs/signoff-sixth.rst``,
       ``runs/eco-hold-round.rst``, ``runs/eco-held-wires.rst``). The
       check fails on the flow's ECO: 318 of 447 clock nets differ
       (``runs/check-faults.rst``).

   * - R39
     - A core access around a core reset of one to three ``clk`` cycles was
       answered SLVERR and still performed. The slave's two-stage copy of
       the core reset still read 0 when it handed the access over, the core
       left reset and performed it, and the slave then answered SLVERR from
       its copy, which lagged the core's own reset by two bus edges. An
       upper-half microcode write offered against such a pulse ended so in
       18 of 90 placements at ``LANES`` 2 and 3, and an ``IRQ_ENABLE``
       write likewise.
     - High
     - The slave answers only the accesses that it does not hand over. The
       core's register block answers every hand-over, with SLVERR while a
       registered copy of its reset is low, and the specification gives the
       outcome of each access for every reset width.
     - Bench run ``core_reset``: 90 placements each of an upper-half
       microcode write and an ``IRQ_ENABLE`` write against ``rst_n`` pulses
       of 1 to 3 cycles, checked for a response that agrees with the state
       left and against a cycle model, at ``LANES`` 2 and 3 (``make
       bench-lanes3``). Passes. Fails on the RTL of 14bd267 with 134
       errors, among them 33 microcode and 9 ``IRQ_ENABLE`` writes answered
       SLVERR and performed.
   * - R40
     - The synchronized core reset, which asserts asynchronously, reached
       the write enable of the four microcode macros and the D inputs and
       enables of flip-flops without reset through logic in the same cycle.
       A reset close to a ``clk`` edge could leave a microcode word written
       in part, while the acknowledge decided on its own.
     - High
     - Each of these cones now takes registered state that the reset clears
       on a ``clk`` edge: the microcode write enable (``access_write`` in
       ``ge_sequencer``), the start and the two answers of
       ``ge_control_registers``, which feed ``acknowledge``, the holding
       register, the request contents and the response registers (from
       ``active``), the SFU clock gate's enable (from ``sfu_reset_hold``),
       and the output register's hold enable in ``ge_vertex_out``
       (``output_load``, from ``output_valid``), which also drives the
       output buffers' read since R41. Every other use of the reset in the
       RTL is a flip-flop's reset branch, the synchronizers, or the AND of
       a ready or valid port output, which inside the block only
       flip-flops with reset read.
     - None in simulation, since zero-delay simulation gives every cone one
       value of the reset. The cones were found by a search of the RTL for
       every use of the reset outside a reset branch. The ``core_reset``
       run of R39 runs on the repaired RTL.
   * - R41
     - After an output stall of odd length, ``out_valid`` fell for one cycle
       with records waiting (``TTTTTT.T-TTTTTTTT``, ``T`` a record taken,
       ``.`` ``out_ready`` low, ``-`` no record). A fetched record that the
       output register could not take was dropped and fetched again a cycle
       later, so the fetch alternated during a stall.
     - Medium
     - The dropped record is read again in the same cycle. Only a record
       write to the same output buffer stops that read, and the read
       pointer then steps back, as the specification states.
     - Bench run ``output_stall``: the records of two batches drained under
       stalls of 1 to 16 cycles and random patterns, with every cycle that
       has ``out_ready`` high and records waiting required to take one, at
       ``LANES`` 2 and 3. Passes. Fails on the RTL of 14bd267 with 69 lost
       cycles at ``LANES`` 2 and 63 at 3.
   * - R42
     - An upper-half microcode write refused with SLVERR by a core reset
       still changed the holding register. Its upper half took the write's
       data on the edge that started the access, and a reset before the
       memory write, two edges later, cancelled only the write. A later upper-half write with
       partial strobes then stored the refused bytes. A reset whose edge R
       fell one or two ``clk`` edges after the hand-over ended so, for any
       pulse width.
     - High
     - The write's data waits in a register of its own (``written_high``
       in ``ge_control_registers``), the memory is written from it, and the
       holding register's upper half takes it on the memory write's edge,
       which also registers the OKAY.
     - Bench run ``core_reset``: after each upper-half write placed against
       the reset, a write of byte 0 to another word and a read of it show
       the holding register, and 24 placements put edge R exactly one and
       two edges after the hand-over with pulses of 1 to 20 cycles, at
       ``LANES`` 2 and 3. Passes. Fails on the RTL of fafa09c with 38
       wrong holding registers, every one a refused write.