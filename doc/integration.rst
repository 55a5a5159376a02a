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


Known limitations
-----------------

* ``AXI_STATUS.CORE_RESET`` is read in the AXI domain from the core domain's
  synchronized reset, which asserts asynchronously. On assertion the AXI
  domain samples it without a synchronizer of its own. The two domains share
  one clock, so the sampled value settles within a cycle, but the assertion
  edge is a reset-domain crossing that no check here judges.
* The hand-off views (GDS, LEF abstract, Liberty, netlist, SPEF) are not yet
  produced: the block has been placed but not routed.
