Integration notes
=================

Medellin-GE is delivered as one flat hard block, ``medellin_ge``, on an L
outline. Primitive setup sits in the northeast quarter that the L leaves out.
This page lists what the SoC must provide and what it can expect at the
block's edge. The behaviour at the ports is in :doc:`interface`.


Revisions
---------

The block is delivered in two revisions from the same frozen RTL and the
same synthesized netlist. The base revision goes to the first tapeout. The
ECO revision goes to the production stepping. After netlist freeze, the SoC's
sign-off for the production stepping raised hold uncertainty to 10 ps at
both corners and cut the transition limit on data nets to 125 ps. That update belongs to the production stepping, so the
first tapeout goes without it.

The ECO revision is a scripted timing ECO on a copy of the base's routed
database. It resizes or buffers cells to meet the tighter transition
limit, in free sites only, and would add a hold buffer at each endpoint
under 3 ps of hold with the new margin (the base had none), and routes
the block again. Clock nets whose edge was over 110 ps get wires at double
spacing; the clock tree's cells, places and sinks do not change, but the
reroute draws every clock net's wires again too, so the clock's arrivals
are not the base's: sign-off's skew figure is 76.9 ps in the base and 67.5
ps in the ECO (``runs/signoff-fifth.rst``). Last, the drivers
of the few data nets that the reroute leaves over 122 ps at SS get the next
faster threshold flavour of the same cell, which keeps every wire, so the
ECO's netlist and GDS hold SLVT cells as well as LVT and RVT ones. Its sign-off compares it with
the base and fails if the ports, the pins and their order, the outline, the
logic, the clock tree or the place of any cell of the base differs. A
floorplan, power plan and pin assignment that you make for one revision
therefore serve the other unchanged, and so does the abstract.

The ECO revision for the production stepping is release 1.0's, built at
84843ee, as described above. An ECO that keeps every clock net's wires
and every unchanged net's route was tried after it and did not converge
(``runs/eco-held-wires.rst``), so the flow still builds release 1.0's.

.. table:: Revisions

   =====================  ===================================  ===================================
   Item                   Base revision                        ECO revision
   =====================  ===================================  ===================================
   Tapeout                First tapeout                        Production stepping
   Flow variant           ``base``                             ``eco``
   Sign-off               ``signoff/medellin_ge.toml``         ``signoff/medellin_ge_eco.toml``
   Constraints            ``constraints/func.sdc``,            The same, each followed by
                          ``constraints/shift.sdc``            ``eco/margins.sdc``
   Hold uncertainty       5 ps                                 10 ps, on ``clk`` and ``axi_clk``
   Transition limit       160 ps                               125 ps
   Cell flavours          LVT and RVT                          LVT, RVT and SLVT
   Hand-off views         ``build/views/base/``                ``build/views/eco/``
   =====================  ===================================  ===================================

Setup uncertainty (40 ps), the 5% on-chip variation, the port budgets and
every other limit are the same in both revisions. The ECO may add or resize
at most 4% of the base's instances, and hold buffers must stay under 10% of
the cell area. ``make eco-checks`` measures both figures on the two
databases.

The GDS, the netlists, the parasitics and the timing models differ between
the revisions, because the added and resized cells change the delays. Time
the SoC against the views of the revision that it builds, with that
revision's margins. Flat timing, LVS and the GDS merge of the ECO revision need the
kit's SLVT cell views besides the LVT and RVT ones.


Outline and notch
-----------------

Coordinates are in um from the block's southwest corner, as the database
holds them. The die is the L, the bounding square less its northeast
quarter. The core is the same L set in by 2.16 um, so that no standard cell
or tap of the block comes closer than 2.16 um to the notch's edges.

.. table:: Outline

   ====================  ======================================================================
   Figure                Value
   ====================  ======================================================================
   Bounding square       (0, 0) to (245.70, 245.70)
   Die corners           (0, 0), (0, 245.70), (122.85, 245.70), (122.85, 122.85),
                         (245.70, 122.85), (245.70, 0)
   Notch                 (122.85, 122.85) to (245.70, 245.70), 122.85 um a side
   Core corners          (2.16, 2.16), (2.16, 243.54), (120.69, 243.54), (120.69, 120.69),
                         (243.54, 120.69), (243.54, 2.16)
   Die area over the L   45,276 um2
   ====================  ======================================================================

The notch holds no cell, wire or pin of the block. The database marks it
as reserved on every layer, because the die is not a rectangle, but the
abstract (see `Abstract`_) leaves it free, so that primitive setup can be
placed and routed there. The GDS draws the die as the L on layer 235/0. Its only shape
in the notch is one box on layer 31/0, from (120.69, 120.69) to (245.70,
245.70), which is the flow's placement blockage over the notch as the GDS
is streamed. The kit's DRC deck does not read that layer, but delete the box
if your merge or your own checks object to it.


Clocks and resets
-----------------

You drive one clock, ``clk``, at 800 MHz. The block generates its AXI4-Lite
clock inside by gating ``clk`` with ``axi_clk_en``, so the SoC must drive
``axi_clk_en`` high in exactly every other ``clk`` cycle, the cycle that ends
on a rising edge of its 400 MHz bus clock. The SoC's bus logic must be
clocked from the same root, in phase with that edge. No offset between two
clock ports has to be budgeted, because there is only one.

``rst_n`` and ``axi_rst_n`` may be asserted asynchronously and independently,
at any moment and for any width. Each is released inside through a two-stage synchronizer, so a port's ready
output rises a few ``clk`` cycles after its reset is released. A transfer
that you offer earlier simply waits. While a reset is asserted, the ready and
valid outputs of its domain are low, so no transfer completes. The AXI
domain's flip-flops are reset on ``axi_clk`` edges, so keep ``axi_clk_en``
toggling while ``axi_rst_n`` is low. During a core reset alone, AXI accesses
to the core's registers and microcode complete with SLVERR and change
nothing. An access already under way when the reset asserts is either
performed with its own response or refused with SLVERR, never both, as
described in :doc:`specification` (section "Clocks,
resets and modes").


Port timing
-----------

The constraints assume these delays outside the block, counted from the mean
clock arrival at the block's registers. Every vertex, state and output port
signal starts or ends at a flip-flop next to its pins, so the outside budget
is the whole contract. Both revisions have the same budgets.

.. table:: Outside budgets

   ==================  =================================  ================================
   Ports               Outside delay                      Clock
   ==================  =================================  ================================
   ``vtx_*``           500 ps                             ``clk``
   ``st_*``            560 ps                             ``clk``
   ``out_*``           625 ps                             ``clk``
   ``s_axi_*``, irq    1,100 ps of the 2,500 ps period    ``axi_clk``
   ``axi_clk_en``,     625 ps (half the period)           ``clk``
   ``scan_*``
   ==================  =================================  ================================

Inputs are driven by a ``BUFx2_ASAP7_75t_R`` in the constraints, and every
output carries 4 fF. For the production stepping, the transitions that the
SoC drives into the block must also stay within 125 ps.


Pins
----

Every pin is on the die's edge, and the same in both revisions. The spans
below were read from the routed database of the base.

.. list-table:: Pin placement
   :header-rows: 1
   :widths: 40 22 12 26

   * - Ports
     - Edge
     - Layers
     - Span
   * - ``vtx_*``
     - West
     - M4, M6
     - y from 13.15 to 107.11
   * - ``st_*``
     - West
     - M4, M6
     - y from 124.94 to 155.59
   * - ``out_*``
     - Notch, facing north (y = 122.85)
     - M5, M7
     - x from 147.17 to 243.34
   * - ``s_axi_*``
     - South
     - M5, M7
     - x from 4.42 to 98.59
   * - ``irq``, ``axi_clk_en``, ``clk``, ``axi_rst_n``, ``rst_n``
     - South
     - M5, M7
     - x from 99.41 to 102.89
   * - ``scan_*``
     - South
     - M5, M7
     - x from 103.74 to 118.44

Signals use M1 to M7 only. M8 and M9 carry the power mesh.


Power
-----

The supply is taken from the SoC's bumps over the block, a 16 um pad per
rail at a 50 um pitch, fed at the M9 straps under each pad. The feed points
are listed in ``signoff/medellin_ge.bumps.toml``, which is generated from the
floorplan. The block uses the whole static drop limit of 3% per rail, because
no SoC grid lies between the bumps and the block. If your bumps feed the
block through a grid of the SoC instead, the two drops add, and the limit
must be shared out between them.

The drop is computed at the typical corner (0.7 V), at the power of a
workload simulated on the final netlist, with each macro drawing the
specification's figure: 4 mW for a 128- or 256-bit-wide macro, 2 mW for
any other. The macros' Liberty is typical only, so the drop and power
figures are estimates.


Test
----

In shift mode, drive ``scan_mode`` and ``scan_enable`` high and clock
``clk`` at up to 100 MHz. Eight chains run from ``scan_in[i]`` to
``scan_out[i]``, 660 or 661 flip-flops each. The chains are built from ASAP7
scan flip-flops whose scan path goes through the inverting output, so a chain
of odd length inverts the pattern. The AXI domain's flip-flops sit together
in one chain. The four flip-flops of the reset synchronizers are not scanned.
The ECO adds no flip-flop and keeps every chain in its order.


Configuration
-------------

The RTL parameter ``LANES`` is 2 in this implementation, and ``CONFIG.LANES``
reads it back. Test and production microcode must be scheduled for that
value (see the lane-dependent timing in :doc:`specification`).


Hand-off views
--------------

``make views`` writes the views of both revisions, each into a folder of
its own, and then reads each one back. ``make views-base`` and ``make
views-eco`` do one revision. The base's views come from the final database
of the flow (``base/6_final.odb`` and ``base/6_final.gds`` under
``build/flow/results/asap7/medellin_ge/``), and the ECO's from ``eco/`` in
the same folder. A missing database or GDS stops the revision's target with
an error, so ``make views`` fails until the ECO has been run. A view is
written again when the database, the constraints or its script change. Each
OpenROAD session keeps its log in the revision's ``logs/`` folder.

.. table:: Views of each revision

   ==========================  ==========================================  ============================================
   View                        File                                        Made by
   ==========================  ==========================================  ============================================
   Layout                      ``medellin_ge.gds``                         Copy of the flow's ``6_final.gds``
   Abstract                    ``medellin_ge.lef``                         ``write_abstract_lef``, supplies and
                                                                           obstructions rewritten
   Timing models               ``medellin_ge_ss.lib``, ``_ff.lib``         ``write_timing_model``, one session a corner
   Netlist                     ``medellin_ge.v``                           ``write_verilog``, logic cells only
   Netlist with supplies       ``medellin_ge_pg.v``                        ``write_verilog -include_pwr_gnd``, every cell
   Parasitics                  ``medellin_ge_ss.spef``, ``_ff.spef``       ``extract_parasitics``, one session a corner
   Constraints                 ``medellin_ge.sdc``,                        The revision's functional and shift
                               ``medellin_ge_shift.sdc``                   constraints, joined into one file a mode
   ==========================  ==========================================  ============================================

The base's constraint files are copies of ``constraints/func.sdc`` and
``constraints/shift.sdc``. The ECO's hold each of them followed by
``eco/margins.sdc``, in the order in which its sign-off reads them.

``VIEWS_DIR`` names another folder for the revision folders, and
``VIEWS_DB_base`` and ``VIEWS_DB_eco`` name other databases. For a database
that is not routed, set ``VIEWS_PARASITICS=placement``, which writes
estimated parasitics in place of extracted ones. The layout then has no
source, so run ``make views-check`` (or ``views-check-base``,
``views-check-eco``), which builds and checks every other view.

Abstract
~~~~~~~~

The abstract's size is the bounding square of the L, 245.70 um on a side,
because the ASAP7 technology LEF has no overlap layer with which a macro
could state the L itself. Its contents follow the L. The signal pins are
those of ``write_abstract_lef``. Every strap of the grid on M8 and M9 is a
shape of the ``VDD`` or ``VSS`` pin, and M1 to M7 are obstructed by two
rectangles on each layer, (0, 0) to (245.70, 122.85) and (0, 122.85) to
(122.85, 245.70). ``write_abstract_lef`` obstructs the whole square on every
layer and gives the supplies only on M9, so ``scripts/write_views.tcl``
replaces those two parts. No pin, strap or obstruction lies in the notch.

A placer still takes the whole square as the macro's area. You must allow
primitive setup to overlap that square in the notch, for example by placing
it there as fixed cells or by excluding the notch from the overlap check of
your floorplan. For routing, the abstract puts nothing in the notch on any
layer. The abstract is the same for both revisions, since the ECO keeps the
outline, the pins and the grid.

Timing models
~~~~~~~~~~~~~

Each model is written in an OpenROAD session that holds only its own
corner's Liberty and SPEF, because with both corners loaded the fast model
takes the slow clock-to-output. The session reads a copy of the revision's
functional constraints with two changes, made by ``flow/views.mk`` into
``timing_model.sdc`` in the revision's folder:

* The driving cell of the inputs is removed, because ``write_timing_model``
  adds its delay into every arc. On ``clk`` it added about 17 ps to every
  clock-to-output arc.
* The generated clock ``axi_clk`` is removed, so that the AXI domain is
  clocked by ``clk`` through its clock gate. The model holds no clock
  generated inside the block, and with ``axi_clk`` the AXI4-Lite pins had
  no arcs at all.

Every arc is therefore related to ``clk``, the AXI4-Lite pins and ``irq``
too. Give the paths to and from those pins a setup multicycle of 2 and a
hold multicycle of 1 in your constraints, since ``axi_clk`` is ``clk``
divided by two and rises with it. The arcs include the clock
insertion delay of the block (the clock-tree arcs on ``clk``) and the
derates of ``constraints/func.sdc``, 5% on every cell and 10% on the
macros. Do not derate the ``medellin_ge`` cell again. The arcs include
neither the clock uncertainty nor the port budgets nor a transition limit,
which you apply in your own constraints. For the production stepping, that
means 10 ps of hold uncertainty and the 125 ps transition limit.

``scan_enable`` is left free, as in the flow, so the shift paths' arcs are
part of the model at the functional clock. ``scan_mode`` is held at 0 and
has no arc, and neither have ``s_axi_araddr[1:0]`` and
``s_axi_awaddr[1:0]``, which the block does not use. ``VDD`` and ``VSS``
appear as input pins without arcs, because ``write_timing_model`` writes no
supply pins.

Parasitics and netlists
~~~~~~~~~~~~~~~~~~~~~~~

The SPEF files are extracted with the OpenRCX rules of the platform. ASAP7
has one set of rules, so both files hold the same resistance and capacitance,
and each corner's analysis reads its own file by name. Both refer to
``medellin_ge.v``, which holds the logic cells without supplies. Taps,
fillers and decaps are only in ``medellin_ge_pg.v``, which has the supplies
and is meant for LVS and power-aware simulation. Its macros have no supply
pins in their Liberty, so a timer warns that their ``VDD`` and ``VSS`` are
not found.

Checks
~~~~~~

``make views-check`` reads each view back in its own session, against the
ports, cell counts and die outline of the revision's database
(``reference.txt`` in the revision's folder). A check that passes leaves a
stamp in the revision's ``checks/`` folder.

.. table:: View checks

   ======================  ===================================================================
   View                    Check
   ======================  ===================================================================
   Abstract                Reads in OpenROAD after the technology LEF. Every port is a pin
                           with its direction and a shape, no other pin exists, the supplies
                           have shapes on M9, and obstructions are on M1 to M7 only. The
                           database's die is an L, the macro's size is its bounding square,
                           no obstruction or pin shape reaches outside the L, and the
                           obstructions of each layer cover exactly the L's area.
   Timing models           Read by OpenSTA. The cell ``medellin_ge`` has a pin for every port,
                           every vertex input has a setup and a hold arc, every check is
                           related to ``clk``, and ``clk`` has its clock-tree arcs. The
                           ports without arcs are listed.
   Netlist                 Links against the cells' LEF and slow Liberty with the database's
                           ports and logic instance count. The revision's ``medellin_ge.sdc``
                           reads on it.
   Netlist with supplies   Links likewise with the supply ports and every instance. The
                           revision's ``medellin_ge_shift.sdc`` reads on it.
   Parasitics              Read onto ``medellin_ge.v`` at its corner. Every driver that reaches
                           a load is annotated. The session prints the worst setup and hold
                           slack with the revision's ``medellin_ge.sdc``.
   ======================  ===================================================================

The layout is only copied. DRC and LVS in sign-off check it.


Known limitations
-----------------

* The timing models relate the AXI4-Lite pins and ``irq`` to ``clk`` (see
  `Timing models`_).
* The abstract's size is the bounding square rather than the L, so a placer
  must be told that the notch is free (see `Abstract`_).
* The macros' Liberty is typical only. Every timing model, slack and drop
  figure that rests on it is an estimate.
* ASAP7 has one set of extraction rules, so the two SPEF files of a
  revision hold the same parasitics.
* The ECO revision's hold slack at FF with 10 ps of uncertainty is +0.2 ps
  (``runs/signoff-fifth.rst``, ``runs/signoff-sixth.rst``), so a top that
  times it with more hold pessimism than the block's sign-off will see
  misses there. Its worst data pin reads 121.9 ps at SS against the 125
  ps limit.
* The ECO reroutes the whole block: 30,552 of its 56,252 routed signal
  nets differ from the base's or are new. Its route of the changed nets
  alone is not used, since it moved hold at FF after the hold listing
  (``runs/eco-swap.rst``), and with a second hold round it still failed
  sign-off on a spaced clock net's transition and on setup and hold
  (``runs/eco-hold-round.rst``).
