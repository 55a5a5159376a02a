Threshold swaps on the routed ECO
=================================

The ECO built from 2b42624 on the clean build of c00982c
(:doc:`signoff-fourth`) left ten data pins on three nets over the
production stepping's 125 ps at SS, up to 131.8 ps. Two of the nets were
the repair's own, which it had judged by wire-load models. These runs
tried the stage that mends them, ``eco/slew_swap.tcl``, on that ECO's
routed repair (its ``5_route.odb``, copied to ``5_4_repair.odb`` in a
scratch variant), on 8 threads, before the stage went into ``make eco``.
Its figures come from OpenRCX, which gave the same transitions as
sign-off's extraction on this database (131.8, 126.4 and 125.1 ps on the
three nets in both).

First run: the swaps written by the extracting session (48b730a)
----------------------------------------------------------------

The apply step extracted the block at the slow corner, swapped the
drivers, wrote the database and the list. It took 2 minutes 25 seconds::

   swap: reading cell LEF asap7sc7p5t_28_SL_1x_220121a.lef
   swap: before, 10 data pins over 125 ps at slow, worst gen_lane\[1\].u_lane.w2_result\[23\]$_DFF_P_/D 131.8 ps on net26547
   worst slack max 2.0
   swap: round 1, place16776 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L, net net16772 at 125.1 ps (1 pins over 122 ps)
   swap: round 1, load_slew26551 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL, net net26547 at 131.8 ps (8 pins over 122 ps)
   swap: round 1, wire26922 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L, net net26918 at 126.4 ps (2 pins over 122 ps)
   swap: after, 0 data pins over 125 ps and 0 over the target of 122 ps at slow, worst place16828/A 121.9 ps on gen_lane\[1\].u_clip_pack.record_data\[219\]
   worst slack max 2.0
   swap: 3 cells swapped, listed in slew_swaps.txt

The check step, with the fast corner alone (1 minute)::

   swap: worst hold slack 0.2 ps at fast
   swap: place16776 BUFx2_ASAP7_75t_L, worst hold slack through it 102.7 ps at fast
   swap: load_slew26551 BUFx2_ASAP7_75t_SL, worst hold slack through it 184.2 ps at fast
   swap: wire26922 BUFx2_ASAP7_75t_L, worst hold slack through it 37.9 ps at fast
   swap: hold check PASS at fast

The ORFS final step and GDS merge, with the SLVT flavour's views added,
then ran in about 9 minutes. The merge reported four paths that KLayout
joined, where the first ECO's merge reported none::

   Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer M2 (20/0), first point 571140,350388) (line=248170, cell=, file=6_final.def)
   Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer M2 (20/0), first point 818244,261828) (line=394611, cell=, file=6_final.def)

Copied into the clean build's ECO folder, the whole sign-off run of
``signoff/medellin_ge_eco.toml`` failed::

   PASS  electrical   13 of 13 items passed, 121 s
   PASS  slack        42 of 42 items passed, 125 s
   PASS  frozen       7 of 7 items passed, 177 s
   FAIL  lvs          6 of 7 items passed, 282 s
           fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS: on M2 at 204.636 65.457 um, on M2 at 200.634 83.583 um, on M2 at 142.494 87.597 um, on M2 at 56.994 136.197 um
   FAIL  routing      5 of 20 items passed, 1144 s
           fail rules/Min_Area/M2: 13397 in .../signoff-eco/routing/violations.txt: _00047_ at 95.121 144.765 um, ...
           fail rules/Corner_Spacing/M3: 3498 in .../signoff-eco/routing/violations.txt: ...
   FAIL  drc          2 of 9 items passed, 1622 s
           fail rule/V1.M2.EN.2: 28377 of 'enclosure of V1 by M2 on one side : 5nm' at (192.32, 66.61) in medellin_ge, ...
           fail rule/M3.S.6: 2160 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (189.28, 61.08) in medellin_ge, ...
   SIGNOFF FAIL medellin_ge_eco (not signed off): 27 passed; failed: routing, drc, lvs; not applicable: antenna, rebuilt, levels, faults

The four missing pieces lie on the pins of four scan flops, none of them
a swapped cell. ``make eco-checks`` on the same database passed: 1,216
added and 127 resized, 1,343 of 52,116 base instances (2.58%); hold buffers
7.07%; 0 of 6,039 frozen cells moved; no data pin over 125 ps at any corner
in either mode, worst 121.9 ps at SS.

Cause: OpenRCX rewrites the wires of the database that it extracts. Net
``_00238_`` had 76 wire entries in the routed repair and 16 in the
database that the apply step wrote, with the same length; the DEF then
held segments a few nanometres long (``( 142500 * ) ( 142497 * 0 )``),
which the GDS merge joined away, and the routing and DRC checks read the
rewritten shapes. The routed repair itself extracts only after it writes
its database.

Second run: the swaps written without extraction (a5d0952)
----------------------------------------------------------

The apply step now only lists the swaps. A write step reads the routed
repair again, checks each listed cell's master and the footprint of its
target, makes the swaps and writes the database; it extracts nothing. The
apply step chose the same three swaps, with the same figures as above, and
then::

   swap: 3 swaps written to 5_route.odb
   swap: written
   swap: hold check PASS at fast

Net ``_00238_`` kept its 76 wire entries, and the merge reported no joined
path. Sign-off's checks on this database, run with ``--only`` in a scratch
clone whose base is the clean build's::

   PASS  electrical   13 of 13 items passed, 132 s
   PASS  slack        42 of 42 items passed, 133 s
   PASS  frozen       7 of 7 items passed, 166 s
   PASS  lvs          7 of 7 items passed, 238 s

Before and after
----------------

.. table:: The routed ECO of 2b42624 before and after the swaps

   ======================================  ===================  ===================
   Figure                                  Before               After
   ======================================  ===================  ===================
   Data pins over 125 ps, SS (OpenRCX)     10 on three nets     0
   Worst data pin, SS                      131.8 ps             121.9 ps
   Worst setup, SS, functional (OpenRCX)   +2.0 ps              +2.0 ps
   Worst hold, FF, 10 ps uncertainty       +0.2 ps              +0.2 ps
   SLVT cells                              0                    1
   Instances added or resized              1,342 (2.58%)        1,343 (2.58%)
   ======================================  ===================  ===================

The swap of ``load_slew26551``, a cell that the ECO added, leaves the count
of added cells as it was; ``place16776`` is a base cell, so the resized
count rises by one.

The route of the changed nets alone (126ecbb)
---------------------------------------------

The cause above also explains why the routed repair had to clear every
wire: its session extracted the start before its detailed route, so the
router saw every kept wire rewritten (706,185 violations a third of the
way into the first pass of the ten-buffer test,
:doc:`route-repair-second`). At 126ecbb the repair times the start on the
listing sessions' extraction and extracts nothing before it writes, and
the ECO clears only the nets whose pins changed.

A first trial on the start of the clean build of c00982c, on 6 threads,
made the same changes as the ECO of 2b42624 and reached 5,456 violations
in the second pass of the detailed route (9,976 after the first); it was
stopped by hand there, 27 minutes in, since a clean build's detailed route
had begun beside it and the machine had 7 GB left.

``make signoff`` in a fresh clone of 126ecbb with an empty build folder
(:doc:`signoff-fifth`) then ran the ECO to the end on 8 threads. The base
came out as in the clean build of c00982c, and the repair made the same
changes::

   repair: 0 hold endpoints under 3 ps at fast
   repair: 0 hold endpoints under 3 ps at slow
   repair: clock net gen_lane\[0\].u_clip_pack.retire_clk at 118.8 ps gets double spacing
   repair: clock net clknet_2_2_0_gen_lane\[1\].u_lane.lane_clk at 127.5 ps gets double spacing
   repair: 1216 cells added and 126 resized, of 57574 in the start
   repair: 0 cells of the start moved
   repair: wires of 765 changed nets cleared, the spaced clock nets among them
   repair: 1981 changed nets, guides kept on all nets
   [INFO DRT-0199]   Number of violations = 9976.
   [INFO DRT-0199]   Number of violations = 914.
   [INFO DRT-0199]   Number of violations = 648.
   [INFO DRT-0199]   Number of violations = 52.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:01:46, elapsed time = 00:38:08, memory = 21309.50 (MB), peak = 24707.18 (MB)
   repair: detailed route took 2477 s
   repair: 0 violations in the detailed router's report
   repair: 56252 nets rerouted, 765 of them cleared by the repair

The route of the changed nets alone was clean after seven passes and took
about as long as the full reroute (38 against 47 minutes). Its count of
rerouted nets was wrong: it compared the wire's length as the Tcl binding
gives it, a pointer that differs in every session, so every net counted.
``scripts/eco_rerouted_nets.tcl``, written then, compares the drawn
segments and vias of each net between the base and the ECO::

   eco reroute: 56252 routed signal nets in the ECO: 1216 new, 1496 of the base's rerouted, 53540 kept as they were
   eco reroute: 763 of the base's nets have other pins, 0 of its nets are gone
   eco reroute: 2712 nets rerouted or new, 4.8% of the ECO's routed signal nets

On the full reroute of the ECO of 2b42624 it counts 30,552 nets rerouted
or new (54.3%; 29,336 of the base's), where sign-off's ``frozen`` check
had reported 30,810 changed. On a missing database it stops with ``eco
reroute: FAIL`` and exit code 1.

The swaps then took two drivers from RVT to LVT, and the hold check
failed, so the ECO stage failed and ``make signoff`` ended ``signoff: FAIL
in eco-stage views``::

   swap: before, 1 data pins over 125 ps at slow, worst place16776/Y 125.6 ps on net16772
   swap: round 1, place16776 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L, net net16772 at 125.6 ps (1 pins over 122 ps)
   swap: round 1, place17273 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L, net net17269 at 124.3 ps (1 pins over 122 ps)
   swap: after, 0 data pins over 125 ps and 0 over the target of 122 ps at slow, worst place16832/A 121.0 ps on gen_lane\[1\].u_clip_pack.record_data\[223\]
   swap: worst hold slack -0.3 ps at fast
   swap: place16776 BUFx2_ASAP7_75t_L, worst hold slack through it 103.5 ps at fast
   swap: place17273 BUFx2_ASAP7_75t_L, worst hold slack through it 40.6 ps at fast
   swap: FAIL, hold under zero at fast: 0 swapped cells, worst -0.3 ps

The failing endpoint is ``gen_lane[1].u_lane.emit_data[16]$_DFF_P_/SI``,
launched by ``u_sequencer.w_out_word[0]`` through the base's hold cell
``hold21975`` (HB4xp67, RVT). Timed at FF in the functional mode with the
ECO's margins, on the start and on the ECO:

.. table:: The failing hold path at FF, start against ECO (ps)

   =========================================  =======  =======
   Figure                                     Start    ECO
   =========================================  =======  =======
   Delay of ``hold21975``                     54.1     45.6
   Data arrival at the SI pin                 349.2    328.1
   Delay of ``clkbuf_leaf_47`` of lane 1      64.3     70.4
   Capture clock at the flop                  330.1    335.3
   Hold slack (10 ps uncertainty)             +26.1    -0.3
   =========================================  =======  =======

The hold cell's nets were among the base's nets that the router moved,
and the leaf buffer is driven by the lane clock net that the ECO reroutes
at double spacing. The hold listing reads the start, so it saw this
endpoint at +26.1 ps. The full reroute of the same repair had left +0.2 ps
at FF on another endpoint (:doc:`signoff-fourth`), so both routes move
hold by some picoseconds where the listing cannot see it; the fix at the
cause is a second hold round on the routed ECO, which is not built. The
ECO clears every wire again since f3daca5 (``ECO_WIRES = all``), and
routing the changed nets alone stays a setting.
