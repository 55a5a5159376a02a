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

Second base, at 76c6f1a
-----------------------

The clock tree's log shows the new split::

   clock: split clknet_3_3__leaf_axi_clk, 13 loads at 90.2 ps
   clock: split clknet_leaf_11_u_vertex_in.input_clk, 4 loads at 81.0 ps
   clock: 14 buffers added on nets with slow register pins
   clock: registers registers 5319, arrival 440.4 to 526.5 ps, mean 484.3, spread 86.1

with the same seven nets as the trial. The clock tree, global route and
detailed route took 11, 9 and 31 minutes, the global route had no
overflow, and the detailed route ended with 0 violations. ``make signoff``
at ed8d538 ran sign-off on it::

   PASS  clocks       16 of 16 items passed, 687 s
   SIGNOFF PASS medellin_ge: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The worst register clock pin is now 37.1 ps at TT
(``u_axi_slave.s_axi_rdata[30]``). Its routed picture was committed as
``runs/signoff-ninth.png`` at 7ca3671 and replaced by the third base's. Setup is +8.7 ps at SS, on the same
input path as the first base's (``out_ready`` to
``u_vertex_out.out_data[12]``), and hold +9.6 ps at FF
(``u_vertex_in.beat_data[224]`` to an input buffer's data pin).

ECO of the second base
----------------------

The same ``make signoff`` ran the ECO on it in 66 minutes. The listing
found 29 hold endpoints under 10 ps at FF and none at SS, none of them a
port, so the port buffering of 76c6f1a was not used. It was tried only in a
session of its own on the first base, where ``insert_buffer`` on the pin of
``out_data[117]`` put a buffer between the net and the port. The repair
added 1,181 cells and resized 126, and spaced one clock net,
``clknet_2_0_0_gen_lane[0].u_lane.lane_clk`` at 154.9 ps. The full reroute
ended with 0 violations (31,100 nets rerouted), the second hold round
listed 23 endpoints at FF and 3 at SS and rerouted 119 nets, and the swap
step made 8 threshold swaps (RVT to LVT) for transitions and none for setup,
with hold at +4.7 ps at FF in its check. Sign-off failed::

   FAIL  electrical   7 of 13 items passed, 100 s
           fail slew/func/SS: 5 pins over; worst clkbuf_leaf_47_gen_lane[0].u_lane.lane_clk/A 0.1332 ns (at most 0.125), clkbuf_leaf_45_gen_lane[0].u_lane.lane_clk/A 0.1331 ns (at most 0.125)
           fail slew/func/FF: 6 pins over; worst clkbuf_leaf_47_gen_lane[0].u_lane.lane_clk/A 0.1435 ns (at most 0.125), clkbuf_leaf_45_gen_lane[0].u_lane.lane_clk/A 0.1435 ns (at most 0.125)
   SIGNOFF FAIL medellin_ge_eco (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults

Every pin over is a leaf buffer's input on that net, which drives 18 leaf
buffers. The ECO may not change the clock tree, so the fault is the base's:
the net read 95.9 ps on the tree's estimates after the clock tree stage,
under the 100 ps at which the tree's nets are split, and its routed edge
exceeds the production stepping's 125 ps even with double spacing. The
ECO's other figures were setup +5.9 / +174.1 / +256.8 ps, hold +36.4 /
+20.5 / +10.0 ps (10 ps uncertainty), 54,067 placed cells, skew 75.6 ps and
114.0 mW, and sign-off's ``frozen`` check found no change.

Its project and ECO checks, run afterwards on that folder's databases with
``make project-checks eco-checks`` and the folder's paths given, since the
``make signoff`` had been stopped during them: 1,338 of 52,880 base
instances added or resized (2.53%, limit 4%), hold buffers 7.09% of the
cell area (4,880, of which 52 the ECO's), 0 of 6,126 frozen cells and 0 of
488 clock nets changed, no data pin over 125 ps at any corner and mode (the
same five and six clock pins over it as in sign-off), and the scan shift,
four-state reset and physical checks passed. ``eco-rerouted-nets`` failed
as its pending row says: 31,137 nets rerouted or new (54.6%), 357 of 488
clock nets drawn again.

In a session on the second base's clock-tree database, with the tree's
estimates at SS, four nets read over 90 ps: the lane clock net above
(95.9 ps), ``clknet_3_6_0_clk_regs`` (98.9 ps), ``clknet_3_3_0_clk_regs``
(98.1 ps) and a retire-clock leaf net (91.9 ps). At f131541 both of the
tree's splits took nets over 90 ps, and ``make final`` ran from the clock
tree in a copy of the build folder. That run was stopped after its clock
tree stage on a misreading: the log read then was the previous run's,
copied with the folder. Its own log shows that its first split took 14
nets, the lane clock net among them. At 41e8d10 the first split is back at
100 ps, so that the tree up to balancing stays as before, and the split
after balancing takes nets over 80 ps. In that run it took seven nets::

   clock: split clknet_3_3_0_clk_regs, 16 loads at 98.2 ps
   clock: split clknet_3_3__leaf_axi_clk, 13 loads at 90.2 ps
   clock: split clknet_1_0__leaf_gen_lane\[0\].u_clip_pack.retire_clk, 10 loads at 91.9 ps
   clock: split clknet_2_0_0_gen_lane\[0\].u_lane.lane_clk, 18 loads at 95.9 ps
   clock: split clknet_leaf_11_u_vertex_in.input_clk, 4 loads at 81.0 ps
   clock: split clknet_3_6_0_clk_regs, 10 loads at 98.9 ps
   clock: split clknet_3_2_0_clk_regs, 13 loads at 88.1 ps
   clock: 14 buffers added on slow nets of the balanced tree

and the split for register pins then added 12 buffers on six nets.

The comment above that split in ``flow/cts_post.tcl`` of 41e8d10 says that
the lane clock net read under 90 ps there, which is wrong: it read 95.9 ps.

The routed clock pins of the failed ECO
at SS were read with ``make eco-data-slew`` and a 95 ps clock limit: after
that net (133.2 ps), the slowest were ``u_vertex_in.input_clk`` at 109.8 ps
(one load, which no split can change), ``clknet_3_0_0_clk_regs`` at 99.8 ps,
and the two ``clk_regs`` nets above at 97.0 and 95.2 ps.

Third base, at 41e8d10
----------------------

``make final`` from the clock tree took 61 minutes. ``signoff run`` on it
(not inside ``make signoff``) ended::

   PASS  clocks       16 of 16 items passed, 450 s
   SIGNOFF PASS medellin_ge: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with setup +13.8 / +167.4 / +252.7 ps at SS / TT / FF, hold +46.9 / +27.9 /
+8.9 ps, 52,819 placed cells, skew 87.8 ps, 114.0 mW and IR drop 2.95%.
The worst register clock pin is 47.4 ps at TT (``u_vertex_in.beat_last``).
``make project-checks`` passed (its ``ir-regions`` was run again after the
sign-off run, which it had overtaken).

``make eco-data-slew`` on this base with sign-off's extraction and a
100 ps clock limit found no clock-network pin over 100 ps at SS or FF; the
worst at SS is ``clkbuf_0_u_vertex_in.input_clk/A`` at 94.2 ps. The
failed ECO's net had read 154.9 ps on the second base. The ECO of this base
was started beside the sign-off run. Its repair step spaced no clock net
(none over 110 ps) and its global-route pass left 98.0 ps at worst on the
changed nets, and it was then stopped before the full reroute, so that the
work could land between runs. This base has no ECO and no sign-off of one.
Since e41d384 a comment of ``flow/cts_post.tcl`` differs from 41e8d10's,
so the next ``make`` lays the base out again from the clock tree with the
same commands.

Worst paths of this base (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt`` of its sign-off run)::

   Startpoint: u_sequencer.w_out_word[1]$_DFF_P_
   Endpoint: gen_lane[1].u_clip_pack.record_data[163]$_DFF_P_
      1.6022   data required time
     -1.5885   data arrival time
      0.0138   slack (MET)

   Startpoint: gen_lane[1].u_lane.emit_element[43]$_DFF_P_
   Endpoint: gen_lane[1].u_lane.emit_data[11]$_DFF_P_
      0.3290   data required time
     -0.3379   data arrival time
      0.0089   slack (MET)

The routed picture of this base is ``runs/signoff-ninth.png``.

Before and after
----------------

.. table:: Bases and ECOs of the RTL of fafa09c (eighth sign-off) and of c9a0675

   ========================  ===============  ===============  ===============  ===============
   Figure                    fafa09c base     c9a0675 base     76c6f1a base     41e8d10 base
   ========================  ===============  ===============  ===============  ===============
   Base sign-off             PASS, 30         FAIL, clocks     PASS, 30         PASS, 30
   Setup SS (ps)             +18.4            +1.1             +8.7             +13.8
   Hold FF (ps)              +11.3            +7.7             +9.6             +8.9
   Register clock pin, TT    43.9 ps          109.6 ps         37.1 ps          47.4 ps
   Placed cells              52,901           52,889           52,863           52,819
   Skew (ps)                 51.7             n/a              74.1             87.8
   ECO sign-off              PASS, 30         not reached      FAIL,            not run to the
                                                               electrical       end
   ECO worst clock pin, SS   97.4 ps          n/a              133.2 ps         n/a (base:
                                                                                94.2 ps)
   ========================  ===============  ===============  ===============  ===============
