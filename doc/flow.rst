Medellin-GE implementation flow
===============================

The block is implemented flat, as the level ``medellin_ge``, in ASAP7 for
800 MHz at the slow corner. The flow is OpenROAD-flow-scripts (ORFS, found at
``$FLOW_HOME``) driven by ``flow/flow.mk``, with the design's settings in
``flow/synth.mk`` and ``flow/config.mk`` and one hook script for each stage in
``flow/``. The hooks place the macros and pins, build the power grid, swap
and stitch the scan flops and prepare the clock tree. ORFS does the rest with
its own scripts.


Running the flow
----------------

Run every target from the repository's root. Each stage saves its database
under ``build/flow/results/asap7/medellin_ge/base/``, its logs under
``build/flow/logs/`` and its reports under ``build/flow/reports/``.

.. table:: Flow targets

   ======================  ==========================================================================
   Target                  Work
   ======================  ==========================================================================
   ``synth``               Yosys synthesis of the RTL that ``design.json`` lists (``1_synth.odb``)
   ``floorplan``           Outline, macros, pins, taps and power grid (``2_floorplan.odb``)
   ``global-place``        Scan swap, global placement and scan stitching (``3_3_place_gp.odb``)
   ``place``               Repair of slew, load and fanout, and detailed placement (``3_place.odb``)
   ``cts``                 Clock tree, macro clock pins, setup and hold repair (``4_cts.odb``)
   ``route``               Global and detailed routing, fill cells (``5_route.odb``)
   ``final``               Final database, reports and GDS (``6_final.odb``, ``6_final.gds``)
   ``flow-check``          Constraints, macros and supplies after global placement
   ``flow-early``          ``signoff run --early`` on the globally placed database
   ``floorplan-check``     Floorplan and scan targets on the globally placed database
   ``ci-flow``             The three checks above, with the stages that they need
   ``flow-bumps``          Supply feed points for sign-off, from the floorplan's grid
   ``flow-timing``         Placed timing at the slow corner, failing endpoints grouped by unit
   ``flow-picture``        Picture of the placed design (``3_place.png`` in the reports folder)
   ``flow-stage-timing``   Setup, hold and cell counts of one stage's database at both corners
   ``flow-route-picture``  Pictures of the routed design (``6_final.png``, ``6_final_routing.png``)
   ``flow-margin-timing``  One corner's timing with the ECO's margins (10 ps hold, 125 ps slew)
   ``views``               Hand-off views in ``build/views/``, each read back (``doc/integration.rst``)
   ``views-check``         The read-back checks of the views alone
   ======================  ==========================================================================

A stage is run again when the content of one of its inputs changes: the RTL,
the constraints, the flow settings or its hook scripts. ``flow/flow.mk``
keeps a hash of each stage's inputs in ``build/flow/stamps/`` and touches the
file only when the hash changes, so a fresh checkout does not rebuild a
stage whose inputs are unchanged. A stage also runs again after any earlier
stage was rerun. Synthesis hashes the RTL files that ``design.json`` lists,
in their order, and not ``design.json`` itself, so a change to the bench's
runs leaves the layout alone. To force a full run, remove the stamps folder.

These variables can be set on the command line:

.. table:: Flow variables

   ====================  ========  ===============================================================
   Variable              Default   Meaning
   ====================  ========  ===============================================================
   ``FLOW_THREADS``      8         Threads for each OpenROAD step
   ``FLOW_LANES``        2         The RTL parameter ``LANES``
   ``FLOW_VARIANT``      base      Name of the results folder, for a run beside the main one
   ``OUTLINE_SIDE``      (none)    Side of the bounding square in um, in place of the computed one
   ====================  ========  ===============================================================

From a clean build folder, ``make ci-flow`` took 16 minutes 41 seconds on
8 threads: 3 minutes 20 seconds of synthesis, 2 minutes of floorplan, 9
minutes 40 seconds of timing- and routability-driven global placement, and
about 1 minute 40 seconds for the three checks.


Stages and settings
-------------------

.. table:: Hooks by stage

   ===========================  =========================  ===========================================
   ORFS step                    Hook                       Work
   ===========================  =========================  ===========================================
   Floorplan, before            ``flow/floorplan.tcl``     Computes the L outline from the synthesized area
   Macro placement              ``flow/macros.tcl``        Places and fixes the 17 macros, blocks the notch
   Macro placement, after       ``flow/pins.tcl``          Places the 790 signal pins by group and edge
   Power grid                   ``flow/pdn.tcl``           Builds the grid from the rails to M9
   Global placement, before     ``flow/scan_swap.tcl``     Swaps plain flops for scan flops
   Global placement, after      ``flow/scan_stitch.tcl``   Stitches eight chains by location, buffers
                                ``flow/place_ports.tcl``   each scan output, moves port buffers to pins
   Repair, before               ``flow/place.tcl``         Frees ``scan_mode`` for slew repair
   Clock tree, before           ``flow/cts.tcl``           Sets the clock wire model
   Clock tree, after            ``flow/cts_post.tcl``      Splits slow branch nets, balances gates and
                                                           macros, splits nets with slow register
                                                           pins, rereads the SDC, repairs
   Global route and final       ``flow/route.tcl``         Gives M8 and M9 their resistance, frees
                                                           ``scan_mode`` for slew repair
   ===========================  =========================  ===========================================

``flow/setup.tcl`` holds the few procedures that the hooks share. Every hook
finds its objects by master name or by instance name pattern, so a change of
hierarchy in the RTL moves nothing by hand.

Synthesis
~~~~~~~~~

Synthesis reads the RTL with the slang front end at the slow corner
(``CORNER = WC``). Flops and clock buffers come from the LVT library, and RVT
cells are allowed as well. The RVT library also holds the board's driver
``BUFx2_ASAP7_75t_R``, which the constraints name. SLVT cells are left out,
because the specification allows them on at most 35% of the cells and the
placed timing does not need them yet.

The adder map is empty, because the kit's full-adder cells are slow at this
clock, and ABC maps the adders with the rest (``SYNTH_ARGS = -noabc`` keeps
Yosys's own early mapping out, which saved 2.7% of the cells, see
``runs/synth-lanes2.rst``). ``DFFHQx4`` is kept out on
make's command line (the platform's list would replace the flow's own), so
that every flop maps to ``DFFHQN``, which has a scan twin. ``SDF*`` and
``ICG*`` stay out of synthesis and resizing, since scan flops and clock
gates come only from the scan swap and the RTL's wrapper.
``SYNTH_MEMORY_MAX_BITS`` is raised to 16,384 bits to let the SFU's 256 x 62
coefficient table through, which is a ROM mapped to logic.

At ``LANES = 2`` the netlist has 42,451 cells and 23,466 um2 of Liberty area,
17 macros included (5,281 flops, 9 clock gates and 4 flops with an
asynchronous reset).

Timing repair
~~~~~~~~~~~~~

Repair works at both corners (``CORNERS = slow fast``), with the macros'
typical Liberty in both. Setup is repaired with 15 ps of margin, hold with
22 ps beyond the uncertainty, and transitions to 70% of their limit
(``SLEW_MARGIN = 30``). The hold margin is the largest gap measured between
global-route and routed hold slack on the endpoints that missed
(``runs/route-third.rst``); the setup margin leaves the ECO's hold buffers
room. ``flow/hold_cells.tcl`` wraps the flow's repair at the clock tree
step and at global route: setup is repaired with the kit's delay cells
``HB1xp67`` to ``HB4xp67`` barred (the platform's ``*xp*`` pattern bars
them), hold with them freed, and hold once more with them barred, for what
the delay cells could not take. The repair picks ``HB4xp67``, about 35 ps
at FF against BUFx2's 14 ps, and the hold cells after global route fell
from 8,002 to 4,693 on the same placed database (``runs/hold-cells.rst``).
The flow reads
``constraints/func.sdc``, which leaves ``scan_enable`` free outside
sign-off, so that the shift paths are timed at the functional clock and get
their hold repair. ``scan_mode`` stays at 0
except during the ``repair_design`` of placement and of global route, which
leave a net under case analysis alone. That net reaches every clock gate and
both reset synchronizers.


Floorplan
---------

Outline
~~~~~~~

The outline is an L: the bounding square less its northeast quarter. The
die is that polygon, and OpenROAD builds rows, taps and the power grid only
inside it. ``flow/macros.tcl`` also puts a placement blockage over the
notch, as a guard for the buffers that timing-driven placement inserts. The
core is the same L set in by 2.16 um, so that the rails along the die's
edges end on the grid's straps.

``flow/floorplan.tcl`` sizes the L from the synthesized netlist at the
starting utilization of 53%, counted over the L:

.. math::

   A_L = \frac{A_\mathrm{cells} + A_\mathrm{macros}}{0.53}, \qquad
   s = \sqrt{\tfrac{4}{3} A_L}

The areas are those of the cells' and macros' layouts, before the scan
swap. With 5,135 um2 of cells and 18,769 um2 of macros, ``A_L`` is
45,102 um2 and the side ``s`` is 245.23 um, which is taken up to 245.70 um,
a multiple of two rows (0.54 um), so that the notch's edges lie on the row
and site grids. The L then covers 45,276 um2 at 52.8%. Since RTL freeze the
side stands in ``flow/config.mk`` as ``OUTLINE_SIDE``, so that later changes
to the netlist leave the outline alone.

Macros
~~~~~~

Every macro has its pins on one edge, so each faces its pins to the logic
that uses it. Orientation R0 puts the pins on the west side and MY on the
east. Each macro is flush with the core's edge, abuts another macro's back,
or faces a channel at least 18 um wide. Rows are cut 2 um around every
macro, so a channel of 18 um keeps rows of 14 um, wide enough for the tap
cells. The macros' positions and the channel widths follow from the side:

.. table:: Macro placement for a side of 245.70 um

   =================  ===============================  ======  ==========================================
   Region             Macros                           Facing  Position
   =================  ===============================  ======  ==========================================
   Southwest          Input buffers, lane 0 (2)        East    Column at x = 18.4, after a 16.2 um port band
   Southwest          Input buffers, lane 1 (2)        West    Column against the register files' backs
   Southwest          Register-file copies (3)         East    Column ending at the notch's west-facing edge
   Southeast          Output buffers, lane 0 (2)       East    Column 30 um west of the second one
   Southeast          Output buffers, lane 1 (2)       West    Column flush with the east edge
   Northwest          Constant banks (2)               Facing  Flush north, the first flush west
   Northwest          Microcode banks (4)              Facing  Two stacked pairs flush north, the second
                                                               flush with the notch's west-facing edge
   =================  ===============================  ======  ==========================================

The input buffers of a lane are stacked, and the two lanes' columns face
each other across a channel of 27.4 um, which holds the port's write data
and the element select of both lanes. Only 32-bit operands leave the
channel for the lanes. The register files sit east of it, with their pins
on the lanes' side. The output buffers stand in two facing columns about 15 um
below the notch's north-facing edge, with 30 um between them for the record
writes and the output register, and the lanes, SFU and clip logic in the
26 um west of them and along the south edge. In the northwest quarter the
constant and microcode pairs leave two channels of 25.8 um, for the
constant select and the bank select into the instruction register. The
band below them, 33 um high, holds the sequencer, decode and the AXI
registers.

Vertical positions are multiples of 2.16 um, so that the rows (0.27 um)
and the macros' M4 pins (0.048 um) stay on their grids.

Pins
~~~~

The 790 signal pins are spread evenly along the stretch of edge beside the
logic that they serve. Pins on a horizontal edge alternate between M5 and
M7, and on the west edge between M4 and M6, so that every pin enters on a
layer that runs across its edge. Each pin is 0.192 um long and as wide as
its layer's least width.

.. table:: Pin groups

   ======================================  ====  =================================  =======  ============
   Group                                   Pins  Stretch of edge                    Layers   Pitch (um)
   ======================================  ====  =================================  =======  ============
   ``vtx_`` port                           259   West, beside the input buffers     M4, M6   0.364
   ``st_`` port                            139   West, between the middle and the   M4, M6   0.222
                                                 constant banks
   ``out_`` port                           259   Notch's north-facing edge, above   M5, M7   0.373
                                                 the output buffers
   AXI4-Lite, ``irq``, clock, resets,      133   South, west half                   M5, M7   0.864
   ``axi_clk_en`` and scan
   ======================================  ====  =================================  =======  ============

On one layer the pitch is twice that of the table, at least six tracks.
The state port's pins lie below the constant banks, since the first bank
stands flush with the west edge and blocks M4 there.


Power grid
----------

Structure
~~~~~~~~~

Signals use M2 to M7, and M8 and M9 carry the supply alone. The grid joins
the M1 and M2 rails to a mesh on M8 and M9 through straps on M5, M6 and M7,
and joins the macros' M4 pins to M5 straps above them.

.. table:: Grid layers

   =====  =========  ===========  ==========================================================
   Layer  Width      Pitch        Use
   =====  =========  ===========  ==========================================================
   M1/M2  0.018      0.54         Rails along the rows
   M5     0.12       5.4          Straps over the rows, as in the kit's own grid
   M5     0.12       2.7, 1.08    Straps over the SRAMs, and over the register files
   M6     0.288      5.4          Straps over everything
   M7     0.544      10.8         Straps over everything
   M8     1.6        12.5         Mesh
   M9     1.6        50, 2 each   Two straps of each net under every column of its bumps
   =====  =========  ===========  ==========================================================

Widths and pitches are in um, for one net. Vias between M6 and M7 use a cut
pitch of 0.078 um and those between M8 and M9 one of 0.114 um, to keep the
cuts to the deck's spacing.

Drop budget
~~~~~~~~~~~

The limit is 3% of the supply on each rail, 21 mV at 0.7 V. The supply
comes from the SoC's bumps over the block: a 16 um pad for each rail every
50 um. The flow assumes the VDD bumps at (12.5 + 50i, 12.5 + 50j) um from
the die's corner and the VSS bumps 25 um further in both directions. The L
then holds 21 VDD and 16 VSS pads. If the SoC's bump map differs, the M9
offsets in ``flow/pdn.tcl`` and the feed points must follow it.

The power is 54 mW for the macros (4 mW for each 128- or 256-bit-wide macro
and 2 mW for each other one) and about 38 mW for the cells at placement
(vectorless, before the clock tree), 92 mW in all, or 131 mA. Each VSS pad
then carries about 8 mA. Spread over its 2,500 um2 share of the L through
the upper mesh, whose sheet resistance is about 2 ohm a square in each
direction (M9 and M7 upright, M8 and M6 across), that costs
``I R_s / 2 pi (ln(R/r_0) - 1/2)`` with ``R`` = 28 um and ``r_0`` = 8 um,
about 2 mV. The rails and the via stacks to M5 add under 1 mV at the
average cell density. The straps are therefore set by the densest loads,
not by the average:

* The 64 x 256 buffers draw 4 mW over 1,556 um2 (2.6 W/mm2), so their M5
  straps are twice as dense as the core's.
* The register files draw 2 mW over 234 um2 (8.5 W/mm2). With the core's
  strap pitch over them, OpenROAD's own analysis showed 28 mV on VSS at the
  middle copy, so their straps are five times as dense as the core's.

With these straps OpenROAD's analysis of the placed design (its own 50 um
bump array, vectorless cell power and 54 mW of macros) gives 16.0 mV on VDD
and 14.7 mV on VSS, 2.3% and 2.1%. The worst points are a cluster of the
sequencer's cells below the microcode banks and the middle register file.
The clock tree will add its power to this. The sign-off figure comes from
``signoff`` with the bump map as sources and the workload's power.

Feed points
~~~~~~~~~~~

``scripts/bump_sources.tcl`` reads the grid of a floorplan database and
writes four feed points along each M9 strap under each pad into
``signoff/medellin_ge.bumps.toml``, which the sign-off configuration
includes. Run ``make flow-bumps`` again and commit the file whenever the
outline or the grid changes.


Scan
----

``flow/scan_swap.tcl`` replaces every ``DFFHQN`` flop with the ``SDFH`` scan
flop of the same drive, under the same instance name, and ties its scan
enable to ``scan_enable``. The four flops of the two reset synchronizers have
an asynchronous reset, and no ASAP7 scan flop has one, so they stay plain
and off the chains. No chain can therefore end on a synchronizer's first
stage.

After global placement ``flow/scan_stitch.tcl`` builds eight chains from
``scan_in[i]`` to ``scan_out[i]``. The flops clocked through
``u_axi_clock_gate`` form chain 0, filled up to the common length with the
core flops nearest to them. The rest are ordered along a Hilbert curve over
the die and cut into seven chains of equal length, so that each chain covers
one compact region. Each chain is then turned so that it ends at the end
nearer its scan output, and never on a synchronizer stage.
``scan_out[i]`` is tied low in the RTL. The stitch removes the tie and drives
the port through a BUFx2 of its own beside the pin, since the last flop's
output is also a functional net. ``flow/place_ports.tcl`` then moves every
other port buffer beside its pin, where global placement had pulled some of
them up to 95 um toward their registers.
The scan flop has only an inverted output, so the data inverts at every
flop of a chain. The chain order is written to ``scan_chains.txt`` in the
results folder.


Clock tree
----------

The tree builder (TritonCTS, with the flow's stock settings) builds the
tree, and ``flow/cts_post.tcl`` then balances it with the procedures in
``flow/clock_balance.tcl``. ``flow/cts.tcl`` only sets the clock wires'
estimate to M5, which has under half the resistance of the platform's
average wire.

The tree builder can leave a branch net with many leaf buffers over a wide
area. One in lane 0 drove 19 leaves from a BUFx24 at 217 ps estimated and
reached 169 ps routed, over the 160 ps limit. Before balancing, each tree
net of two loads or more whose estimated edge is over 100 ps is split
across the longer side of its loads' box into two halves, each driven by a
new BUFx24 at the mean of its loads and the net's driver, and the split
runs once more after balancing, for nets over 80 ps, since the production
stepping holds clock pins to 125 ps (``runs/signoff-ninth.rst``). Nets of two or three loads were left alone
until c00982c: ``clknet_1_0_0_clk``, a 130 um wire to two leaf buffers,
read 110 ps estimated and 136.7 ps routed at SS, over the ECO's 125 ps
(``runs/eco-first.rst``). Six nets are split since (``runs/hold-cells.rst``).

The tree builder puts the nine clock gates and the 20 macro clock pins on a
tree of their own beside the free registers' tree, and balances the two
with chains of delay buffers. It takes each gate's branch below the gate as
nothing, so that the registers behind the gates came out up to 510 ps after
the free ones (the AXI gate got 17 delay buffers), and the macros about
20 ps after the registers. The hook corrects both, in this order:

#. A BUFx24 is placed beside the ``clk`` port, because the board's BUFx2
   otherwise drives the wire to the tree's root in the middle of the die.
#. For each clock gate, the delay from its clock pin to the mean of its
   registers is measured, and the gate's clock pin is moved to the net of
   the tree (any level, delay chains included) whose arrival plus that
   delay comes nearest the free registers' mean. Each micron between the
   pin and the net counts as 0.4 ps, so that a near net wins.
#. Each macro gets its own BUFx12, placed 3 um out from its clock pins,
   whose input is hung on a net of the macros' own branch (nets named for
   ``clk``, never for ``clk_regs``) about 60 ps ahead of the macro's target.
   The target is 60 ps before the registers' mean, so that the macros'
   50 ps input hold is met by skew rather than by hold buffers. The buffer
   keeps the pins' 25 fF off the tree. Hung straight on a register branch,
   the pins slowed the registers below it by up to 200 ps.
#. Clock buffers left without a load are removed.

Sign-off holds the clock pins of registers to 60 ps at TT, far below the
160 ps that the splits above aim at. A register that placement pulls away
from its leaf's other loads leaves a long wire at the end of the tree,
which the estimates read short: a register 110 um from its leaf read 90.2 ps
at SS here and 109.6 ps routed at TT (``runs/signoff-ninth.rst``). After
balancing, every net whose register or clock-gate pins read over 50 ps on
the estimates is therefore split once more, judged by those pins alone. Its
loads are cut where the larger part's extent is least, which gives a far
register a buffer of its own. The macros' pins are not judged, so that
they keep their lead.

Every step prints its figures, which ``runs/cts-second.rst`` records. The
hook then sets ``clock_tree_built``, reads the SDC again so that the port
budgets count from the registers' mean clock arrival, and repairs setup and
hold at both corners.

Note that OpenSTA gives the generated clock ``axi_clk`` the slow corner's
latency up to its gate at the fast corner too, when both corners are loaded
in one session. The flow's repair therefore sees hold misses of up to
200 ps at the fast corner on the AXI domain's inputs from the core domain,
which a session with one corner does not show. The flow's figures list
them, and sign-off judges hold one corner at a time.

``make flow-stage-timing FLOW_STAGE=4_cts`` reports setup and hold at both
corners and the cell counts of a stage's database, with placement
parasitics and the clock wires on M5. ``FLOW_PARASITICS`` can be
``global_route`` or ``spef`` for later stages.


Routing and final views
-----------------------

Global routing uses M2 to M7 with the platform's adjustment of 0.25 on
every layer, and repairs design and timing once more with the global
route's parasitics. ``flow/route.tcl`` gives M8 and M9 the extraction
rules' resistance before global routing and before the final report, which
the platform leaves out. ``make final`` writes ``6_final.odb``, the final
reports and the GDS (``6_final.gds``), and ``make flow-route-picture``
draws the routed block.

The stock final step deletes every obstruction before it writes the DEF,
and stops on those that the database reserves for the L's notch
(ODB-1111). ``flow/final.tcl`` makes that step skip them.

On 8 threads the clock tree step took 7 minutes, global routing with its
repair 16 minutes, and detailed routing 74 minutes and 23.3 GB in seven
passes, from 14,497 violations after the first to none after the seventh
(``runs/route-second.rst``). The final step took 4 minutes and the GDS
11 seconds.

Repair after routing
~~~~~~~~~~~~~~~~~~~~

``flow/route_repair.tcl`` repairs a routed database. A listing session for
each corner writes the hold endpoints under ``REPAIR_HOLD_MARGIN_PS`` on
the flow's own extraction: 3 ps by default, 10 ps in the ECO
(``ECO_HOLD_MARGIN_PS``), since the ECO routes the whole block again and an
endpoint listed at 3 ps or more read -2.1 ps at FF after that reroute
(``runs/signoff-seventh.rst``). The repair session then takes out the fill and decap cells,
repairs transitions, puts a chain of BUFx2 in front of each listed
endpoint (on an output port's own pin) and repairs setup. The chain has
as many buffers as bring the listed slack up to the margin, each counted at
``REPAIR_HOLD_BUFFER_PS`` (12 ps, the least that one added in a chain at
FF), and one at least; a pin listed at both corners takes its count from
the FF listing. On the base of 41e8d10, one buffer a round left two
scan-enable pins listed at -32.3 and -30.1 ps at FF at -7.0 and -4.1 ps
after both rounds (``runs/signoff-tenth.rst``). Transitions are repaired to 80% of the limit
(``REPAIR_SLEW_MARGIN = 20``), since the first ECO's reroute added up to
13.6% to pins that had met 90% (``runs/eco-first.rst``). Flop and clock
gate sizes are barred, and clock cells are left alone. Every cell of the
start holds its footprint, a resized one its footprint before the resize;
a resize is kept only if its larger footprint lies inside a row and meets
no other footprint, and is undone otherwise. Only the new cells are
legalized, with every cell of the start locked, so that none moves. Clock
nets whose edge at a load is over ``REPAIR_CLOCK_NDR_PS`` (110 ps in the
ECO) get a rule of double spacing, which the detailed route
draws: their cells, places and sinks stay as they are. Nets whose pins
changed lose their wires, global routing runs incrementally, and the block
is routed in detail and filled again.

The first pass times the nets that it makes by wire-load models, since the
start's extraction has none for them, and legalization moves new cells
without changing the estimates: on the base of fafa09c, slew buffers put
over a macro were legalized 16 um away, timed at 38 ps, and read up to
153.8 ps routed (``runs/signoff-seventh.rst``). With ``REPAIR_GRT_PASS =
1``, which the ECO sets, a second pass follows the first's legalization:
the changed nets are routed globally, the block is estimated from the
global route, the start's extraction is read again for every net that did
not change, and slew and setup are repaired once more, with the new
changes placed as the first pass's were. The log gives the worst
transition on the changed nets before and after this pass.

The repair times its start on the extraction that the listing sessions
wrote, and extracts nothing itself before it writes the database. An
extraction rewrites the wires of the database that it reads: one net's 76
wire entries became 16, with pieces a few nanometres long
(``runs/eco-swap.rst``). Until 126ecbb the repair session extracted its
start, and its detailed route then saw every kept wire so rewritten: with
ten new buffers it reached 706,185 violations and 25 GB a third of the way
into its first pass (``runs/route-repair-second.rst``), so the ECO cleared
every signal wire and routed the whole block again. Since 126ecbb the
repair can clear and route only the nets whose pins changed
(``REPAIR_WIRES=changed``; if that route stops or leaves a violation, it
clears every wire and routes the block again). On the ECO that route was
clean after seven passes in 38 minutes and moved 2,712 nets, against
30,552 for the full reroute, but it left one scan-in pin at -0.3 ps of
hold at FF, which the hold listing on the start had seen at +26.1 ps
(``runs/eco-swap.rst``). The repair counts the nets whose drawn segments
and vias differ after the route (``scripts/wire_pieces.tcl``). The base
closes at global route instead. ``make flow-route-repair-test`` repeats
the ten-buffer test, with every wire cleared.

A second hold round on the routed repair is on in the ECO
(``ECO_HOLD_ROUND = 1``, the default). Two listing sessions, one corner
each, list the hold endpoints under the ECO's 10 ps on the extraction of
the routed repair (files with the stem ``hold_round``). If either lists
one, a repair session without slew repair puts a chain of BUFx2, counted
as in the first round, in front of each listed endpoint, repairs setup as the first round does, legalizes the new cells
alone and routes only the nets whose pins changed (``ECO_HOLD_SETTINGS``);
the clock nets keep the first round's rule and wires. If neither lists
one, the routed repair goes on unchanged. With the changed nets routed
alone in both rounds, the second round found the scan-in pin at -0.3 ps
and one more at +3.0 ps, added two buffers and rerouted 50 nets, and the
swap step's check read +6.5 ps of hold at FF. The ECO still failed
sign-off: the spaced lane clock net, routed again among kept wires, came
out 12 um longer with 70 more vias and read 138.7 ps at a leaf buffer, it
delayed lane 1's capture clock so that a scan-in path missed hold by 1.2
ps at FF, and setup at SS missed by 8.6 ps (``runs/eco-hold-round.rst``).
The ECO therefore clears every wire in the first round (``ECO_WIRES =
all``). With that first round on the base of fafa09c, the round listed 57
endpoints under 10 ps at FF, four of them under zero: one whose launching
flop's output net the slew repair had split, so that its clock-to-output
fell by 11 ps, and three scan-enable pins that one buffer had not mended.
It added 57 buffers, rerouted 165 nets in 20 minutes with no violation,
and the swap step's check then read +3.9 ps of hold at FF
(``runs/signoff-eighth.rst``). Its repair session has both corners loaded, so its setup repair also
acts on endpoints that only such a session shows failing.

A repair that keeps every clock net's wires and routes only the changed
nets was built at 29e073b and 395244a and is not the default. It made each
clock net special for the detailed route, with its drawn shapes copied as
special wires, and put its own wire back afterwards. On the base with
nothing changed, the held clock wires left 80 spacing violations on M1
and M2 that the router could not clear, and the ECO's route did not
converge (``runs/eco-held-wires.rst``).

Threshold swaps after the ECO's route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without its global-route pass the repair judges the nets that it makes by
wire-load models, since the extraction of its start has no parasitics for
them, so a few of them came out of the detailed route over 125 ps: a new
BUFx2 that drove 7 loads over 88.8 um read 131.8 ps at SS
(``runs/signoff-fourth.rst``). Global-route estimates also differ from
the detailed route's wires, so the swaps stay after the pass.
``eco/slew_swap.tcl`` mends such nets on the routed block without moving a
cell or a wire. At the slow corner it extracts the block and gives the
driver of each data net with a pin over 122 ps the next faster threshold
flavour of the same cell, RVT to LVT or LVT to SLVT, in rounds until none
is left. The flavours of a cell have the same outline and pin shapes in the
kit's LEF, which the step compares before each swap; flops, clock gates,
macros and clock nets' drivers are never swapped. A second session, which
extracts nothing, makes the listed swaps on the routed repair and writes
the database, since the extraction rewrites the wires of the database that
it reads: one net's 76 wire entries became 16, and the GDS of a database
written after it lost four short M2 pieces at flop pins, which sign-off's
``lvs`` found (``runs/eco-swap.rst``). After the transitions, the same session swaps, on the worst path of each
endpoint under 3 ps of setup at SS (``ECO_SWAP_SETUP_MARGIN_PS``), the
slowest cell that may change to its next faster flavour, in rounds: on
the ECO of fafa09c's base one swap took -1.4 ps to +6.6 ps, in the step's
extraction and in sign-off's (``runs/signoff-eighth.rst``). A third
session, with the fast corner alone, reports hold through each swapped cell and fails on any hold
slack under zero, or on a swapped cell whose master is not the one that
its last swap made (a cell can be swapped in two rounds, RVT to LVT to
SLVT). The ECO's final steps, its views and its slew check read
the SLVT flavour's views besides LVT and RVT (``ECO_VT``).

``make flow-margin-timing`` times one stage at one corner with the ECO's
margins, 10 ps of hold uncertainty and a 125 ps transition limit, and
gives the failing endpoints, the macro inputs among them, the pins over
the limit and the hold buffers' share of the cell area.


Checks
------

CI runs ``make ci-flow``, which builds the stages through global placement
and then runs three checks. Each fails the build on any miss.

``scripts/check_global_place.tcl`` reads the placed database and the
functional SDC in OpenROAD. It fails on an SDC query pattern that matches
nothing, on an unconstrained endpoint, an unclocked register, an output
without a delay, a timing loop or a generated clock that misses its master,
on a macro that is not fixed, lies outside the L, overlaps another, is off
the 2.16 um grid or is rotated, and on a supply pin off its net or a supply
net in more than one piece.

``signoff run --early`` holds the constraints of both modes to the locked
limits and judges the tap rule on the placed rows.

``scripts/check_floorplan.tcl`` holds the placed design to the floorplan
and scan targets: the starting utilization within one point of 53% over
the L, no rows in the notch and a blockage over it, rows 2 um from every
macro, at least 14 um of free space before each macro's pins, each port on
its edge and layers, signals on M2 to M7 and the supply on M8 and M9, and
eight chains from ``scan_in`` to ``scan_out`` that hold every scan flop
once, within 10% of each other in length, with the AXI domain on one chain.

``make eco-checks`` holds the ECO's database to the production stepping's
limits that sign-off does not measure: the share of the base's instances
added or resized (at most 4%), the hold buffers' share of the cell area
(under 10%), no flop, macro or clock cell moved and no clock net changed,
the wires of the nets (``make eco-rerouted-nets``) and the transition of
data and clock pins (``make eco-data-slew``). The first three and the data
limit of the slew check were seen to fail on a bad input
(``runs/check-faults.rst``). The clock pins' limit has not yet been checked
on the block's ECO. The default ECO still redraws
every clock wire, as release 1.0's does, and ``make eco-rerouted-nets``
fails on it: 318 of 447 clock nets differ (``runs/check-faults.rst``).

``make eco-rerouted-nets`` compares the drawn pieces of each net in the base
and the ECO. It fails if a clock net of the base is missing in the ECO or
has other pieces or another non-default rule, and lists the first ten with
their piece counts before and after. Data nets are counted without a limit,
as the nets changed by the ECO (new, or with other pins) and the neighbours
rerouted by the detailed router (the same pins and another wire), and the
check fails on an unreadable database or an unrouted net.

``make eco-data-slew`` stands in for sign-off's ``electrical``. The SDC can
set the 125 ps limit only on the whole design, and OpenSTA then holds the
clock tree's pins to it as well, even when the limit is given with
``-data_path``. The check times the ECO at each corner and mode, one session
each, on sign-off's extraction. It fails on any data pin over 125 ps and on
any clock-net pin over the base's 160 ps (``ECO_CLOCK_SLEW_LIMIT_PS``), and
reports the worst pin of each kind. Clock pins between the two limits are
listed without failing it.
