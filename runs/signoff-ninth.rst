Ninth sign-off: both revisions of the RTL with the holding-register repair
==========================================================================

The RTL of c9a0675 (``runs/rtl-repair-holding.rst``) adds 32 flip-flops
without reset to ``ge_control_registers``. It was laid out again from an
empty build folder, and the production-stepping ECO was run again on the
result.

First base, at c9a0675
----------------------

``make final`` on 8 threads took 72 minutes from the empty folder (clock
tree 11, global route 16, detailed route 31). ``make signoff`` at eade743
then ran the base's sign-off::

   FAIL  clocks       14 of 16 items passed, 399 s
           fail slew/func/TT: 109.58 ps (at most 60), u_axi_slave.request_data[0]$_DFFE_PP_/CLK; 4 of 5319 pins over
           fail slew/shift/TT: 109.58 ps (at most 60), u_axi_slave.request_data[0]$_DFFE_PP_/CLK; 4 of 5319 pins over
   SIGNOFF FAIL medellin_ge (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels

Every other check passed, among them ``record``, with setup +1.1 ps at SS
(``out_ready`` to ``u_vertex_out.out_data[141]``) and hold +7.7 ps at FF.
The base's project checks passed.

``u_axi_slave.request_data[0]`` was placed at (71.9, 119.3) um, about
110 um from the other twelve loads of ``clknet_3_3__leaf_axi_clk`` and its
leaf buffer, which lie below y = 22 um. A session on the clock tree's
database with the tree's own estimates (clock wires on M5, placement
parasitics) read 90.2 ps at SS on that pin, under the 100 ps at which the
flow splits a tree net, and 109.6 ps was the routed figure at TT. The other
three pins were ``request_data[9]`` and ``request_strobe[1]`` at 64.0 and
63.1 ps on ``clknet_3_1__leaf_axi_clk`` (60.8 and 60.1 ps estimated at SS)
and ``u_vertex_in.beat_last`` at 63.1 ps (81.0 ps estimated). The seventh
sign-off's worst register clock pin was 43.9 ps at TT.

The same ``make signoff`` stopped the ECO in its repair step::

   Error: route_repair.tcl, 207 repair: hold endpoint out_data[117] not found

since the hold listing at FF named two output ports (``out_data[117]`` at
8.4 ps and ``out_data[112]`` at 9.6 ps, under the 10 ps margin), and the
repair looked each endpoint up as an instance pin.

The fixes, at 76c6f1a
---------------------

* After the clock tree's last split, a further split takes every tree net
  whose register or clock-gate pins read over 50 ps at SS on the tree's
  estimates, judging those pins alone, and cuts its loads where the larger
  part's extent is least, so a far register gets a buffer of its own. Run
  on the first base's clock-tree database in a session of its own, it split
  7 nets with 14 buffers, and left 44.7 ps at worst
  (``u_constant_bank.element_select[6]``).
* The ECO's repair puts an output port's hold buffer on the port's own pin.

Only the clock tree, the routes and the final step ran again, from the
saved placement.
