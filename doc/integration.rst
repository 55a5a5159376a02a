Integration notes
=================

Medellin-GE is delivered as one flat hard block, ``medellin_ge``, on an L
outline. Primitive setup sits in the northeast quarter that the L leaves out.
This page lists what the SoC must provide and what it can expect at the
block's edge. The behaviour at the ports is in :doc:`interface`.


Clocks and resets
-----------------

You drive one clock, ``clk``, at 800 MHz. The block generates its AXI4-Lite
clock inside by gating ``clk`` with ``axi_clk_en``, so the SoC must drive
``axi_clk_en`` high in exactly every other ``clk`` cycle, the cycle that ends
on a rising edge of its 400 MHz bus clock. The SoC's bus logic must be
clocked from the same root, in phase with that edge. No offset between two
clock ports has to be budgeted, because there is only one.

``rst_n`` and ``axi_rst_n`` may be asserted asynchronously and independently.
Each is released inside through a two-stage synchronizer, so a port's ready
output rises a few ``clk`` cycles after its reset is released. A transfer
that you offer earlier simply waits.


Port timing
-----------

The constraints assume these delays outside the block, counted from the mean
clock arrival at the block's registers. Every vertex, state and output port
signal starts or ends at a flip-flop next to its pins, so the outside budget
is the whole contract.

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
output carries 4 fF.


Pins and power
--------------

The vertex and state ports are on the west edge (vertex in the lower half,
state in the upper half) on M4 and M6. The output port is on the north-facing
edge of the notch, and the AXI4-Lite port, the clock, the resets, the bus
phase and the scan ports are on the south edge, all on M5 and M7. Signals use
M1 to M7 only. M8 and M9 carry the power mesh. The supply is taken from the
SoC's bumps over the block, a 16 um pad per rail at a 50 um pitch, fed at the
M9 straps under each pad. The block uses the whole static drop limit of 3%
per rail, because no SoC grid lies between the bumps and the block.


Test
----

In shift mode, drive ``scan_mode`` and ``scan_enable`` high and clock
``clk`` at up to 100 MHz. Eight chains run from ``scan_in[i]`` to
``scan_out[i]``, 660 or 661 flip-flops each. The chains are built from ASAP7
scan flip-flops whose scan path goes through the inverting output, so a chain
of odd length inverts the pattern. The AXI domain's flip-flops sit together
in one chain. The four flip-flops of the reset synchronizers are not scanned.


Configuration
-------------

The RTL parameter ``LANES`` is 2 in this implementation, and ``CONFIG.LANES``
reads it back. Test and production microcode must be scheduled for that
value (see the lane-dependent timing in :doc:`specification`).


Hand-off views
--------------

``make views`` writes the views of the block into ``build/views/`` from the
final database of the flow (``6_final.odb`` and ``6_final.gds``) and then
reads each one back. A view is written again when the database, the
constraints or its script change. Each OpenROAD session keeps its log in
``build/views/logs/``.

.. table:: Views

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
   Constraints                 ``medellin_ge.sdc``,                        Copies of ``constraints/func.sdc`` and
                               ``medellin_ge_shift.sdc``                   ``constraints/shift.sdc``
   ==========================  ==========================================  ============================================

``VIEWS_DB`` names another database and ``VIEWS_DIR`` another folder. For a
database that is not routed, set ``VIEWS_PARASITICS=placement``, which
writes estimated parasitics in place of extracted ones. The layout then has
no source, so run ``make views-check``, which builds and checks every other
view.

Abstract
~~~~~~~~

The abstract is the bounding square of the L, 245.7 um on a side. Its signal
pins are those of ``write_abstract_lef``. Every strap of the grid on M8 and
M9 is a shape of the ``VDD`` or ``VSS`` pin, and M1 to M7 are obstructed
over the L only. ``write_abstract_lef`` obstructs the whole square on every
layer and gives the supplies only on M9, so ``scripts/write_views.tcl``
replaces those two parts. The ASAP7 technology LEF has no overlap layer, so
the abstract cannot state the L itself. The notch holds no pin, strap or
obstruction of the block, but a placer takes the whole square as occupied,
and you must allow the overlap where primitive setup is placed in the notch.

Timing models
~~~~~~~~~~~~~

Each model is written in an OpenROAD session that holds only its own
corner's Liberty and SPEF, because with both corners loaded the fast model
takes the slow clock-to-output. The session reads a copy of
``constraints/func.sdc`` with two changes, made by ``flow/views.mk`` into
``build/views/timing_model.sdc``:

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
neither the clock uncertainty nor the port budgets, which you apply in your
own constraints.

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
ports and cell counts of the database (``build/views/reference.txt``). A
check that passes leaves a stamp in ``build/views/checks/``.

.. table:: View checks

   ======================  ===================================================================
   View                    Check
   ======================  ===================================================================
   Abstract                Reads in OpenROAD after the technology LEF. Every port is a pin
                           with its direction and a shape, no other pin exists, the supplies
                           have shapes on M9, and obstructions are on M1 to M7 only.
   Timing models           Read by OpenSTA. The cell ``medellin_ge`` has a pin for every port,
                           every vertex input has a setup and a hold arc, every check is
                           related to ``clk``, and ``clk`` has its clock-tree arcs. The
                           ports without arcs are listed.
   Netlist                 Links against the cells' LEF and slow Liberty with the database's
                           ports and logic instance count. ``medellin_ge.sdc`` reads on it.
   Netlist with supplies   Links likewise with the supply ports and every instance.
                           ``medellin_ge_shift.sdc`` reads on it.
   Parasitics              Read onto ``medellin_ge.v`` at its corner. Every driver that reaches
                           a load is annotated. The session prints the worst setup and hold
                           slack with ``medellin_ge.sdc``.
   ======================  ===================================================================

The layout is only copied. DRC and LVS in sign-off check it.


Known limitations
-----------------

* The timing models relate the AXI4-Lite pins and ``irq`` to ``clk``, and
  the abstract gives the bounding square rather than the L (see
  `Hand-off views`_).
