Second hold round on the routed ECO, with the changed nets routed alone
=======================================================================

The ECO of 126ecbb routed only the nets whose pins changed and failed the
swap step's hold check at -0.3 ps at FF, on a scan-in pin whose hold the
listing on the start had read at +26.1 ps (:doc:`eco-swap`). The hold
listing reads the start, so it cannot see what the route does. This run
tried the fix at that cause: a second hold round that lists hold on the
routed repair and mends it, with the changed nets routed alone in both
rounds.

The change (flow/flow.mk, flow/route_repair.tcl)
------------------------------------------------

After the first round's repair and route, two listing sessions, one corner
each, extract the routed repair and list the hold endpoints under 3 ps
(files with the stem ``hold_round``, so that the first round's lists stay).
If either lists one, a second repair session reads the routed repair and
the listing sessions' extraction of it, puts one BUFx2 in front of each
listed endpoint (``hold_hold_round_N``), repairs setup with the same 5 ps
margin as the first round and no slew repair, legalizes the new cells
alone, and clears and routes only the nets whose pins changed. The clock
nets keep the first round's double spacing and wires. If neither lists
one, the routed repair goes on unchanged. The threshold swaps then start
from the second round's database. If a list file is missing, the ECO stage
stops; the recipe's test of the two files exited 1 with one of them
missing (``runs/check-faults.rst``).

The run
-------

The trial ran ``make eco ECO_WIRES=changed`` in a scratch checkout with
this change, before the change had its switch: there the second round
always ran and the ECO's settings were not in its stage's hash. Every
other input of the ECO stage was byte for byte that of 88899b3, so the
trial stands for ``make eco ECO_WIRES=changed ECO_HOLD_ROUND=1`` at
88899b3. It ran on a copy of the base stages of the release 1.0 build
(:doc:`signoff-fifth`; the base's inputs and stamps equal, so make rebuilt
only the ECO), on 8 threads, from 07:28 to 09:01 (93 minutes). For most of
that time the clean ``make signoff`` of :doc:`signoff-sixth` ran its
sign-off runs and checks beside it.

The first round made the same changes as the ECO of 126ecbb and routed
them the same way, clean after seven passes::

   repair: 1216 cells added and 126 resized, of 57574 in the start
   repair: wires of 765 changed nets cleared, the spaced clock nets among them
   repair: detailed route took 2456 s
   repair: 0 violations in the detailed router's report
   repair: 2712 nets rerouted, 765 of them cleared by the repair

The second round's listing, on the routed repair::

   repair: 2 hold endpoints under 3 ps at fast
   worst slack max 236.4
   worst slack min -0.3
   repair: 0 hold endpoints under 3 ps at slow
   worst slack max -4.7
   worst slack min 21.4

The two endpoints at FF were the scan-in pin of :doc:`eco-swap`
(``gen_lane[1].u_lane.emit_data[16]$_DFF_P_/SI``, -0.3 ps) and
``u_register_file.gen_lanes[1].lanes[0]$_DFF_P_/SI`` (+3.0 ps). The
second round then made these changes and routed them in 31 minutes (27.5
in the router, clean after its last pass, 25.6 GB at its peak)::

   repair: 2 hold buffers
   repair: 2 cells added and 1 resized, of 58790 in the start
   repair: 0 cells of the start moved
   repair: wires of 4 changed nets cleared, the spaced clock nets among them
   repair: 6 changed nets, guides kept on all nets
   repair: 0 violations in the detailed router's report
   repair: 50 nets rerouted, 4 of them cleared by the repair

Its setup repair, with both corners in the session, began at -23.0 ps on
``u_axi_slave.s_axi_rdata[19]$_SDFFCE_PN0P_/SE``, an endpoint that neither
one-corner listing showed failing (axi_clk takes the slow corner's latency
at the fast one in such a session), and at -4.7 ps on
``gen_lane[0].u_clip_pack.record_data[163]$_DFF_P_/D``; it resized two
cells, swapped the pins of one, and ended at +5.8 ps in its own timing.

The swaps gave the same two drivers a faster flavour as in the ECO of
126ecbb, and their hold check passed::

   swap: worst hold slack 6.5 ps at fast
   swap: hold check PASS at fast

Sign-off
--------

``make signoff-eco-revision ECO_WIRES=changed`` in the same checkout ran
the ECO's whole sign-off run, in 29 minutes beside other runs. The
failing paths are kept in ``eco-hold-round-setup.txt`` and
``eco-hold-round-hold.txt``, taken from its ``timing/func/SS/setup.rpt``
and ``timing/func/FF/hold.rpt``, and the routed picture that the flow's
final step drew (``final_routing.webp.png``) in ``eco-hold-round.png``. It failed
two checks, ``electrical`` and ``slack``, on three kinds of item::

   FAIL  electrical   7 of 13 items passed, 161 s
           fail slew/func/SS: 1 pins over; worst clkbuf_leaf_48_gen_lane[1].u_lane.lane_clk/A 0.1387 ns (at most 0.125)
           fail slew/func/FF: 1 pins over; worst clkbuf_leaf_48_gen_lane[1].u_lane.lane_clk/A 0.1407 ns (at most 0.125)
   FAIL  slack        39 of 42 items passed, 166 s
           fail setup/func/SS: -0.008626 ns (at least 0), u_sequencer.w_emit_word[1]$_DFF_P_/QN to gen_lane[0].u_clip_pack.record_data[163]$_DFF_P_/D; 1 of 13579 endpoints miss, by 0.008626 ns in all
           fail hold/func/FF: -0.001169 ns (at least 0), scan_in[6] to gen_lane[1].u_lane.emit_data[1]$_DFF_P_/SI; 1 of 13577 endpoints miss, by 0.001169 ns in all
           fail hold/shift/FF: -0.001169 ns (at least 0), scan_in[6] to gen_lane[1].u_lane.emit_data[1]$_DFF_P_/SI; 1 of 13576 endpoints miss, by 0.001169 ns in all
   PASS  frozen       7 of 7 items passed, 225 s
   PASS  lvs          7 of 7 items passed, 324 s
   PASS  routing      6 of 6 items passed, 1417 s
   PASS  drc          3 of 3 items passed, 1647 s
   SIGNOFF FAIL medellin_ge_eco (not signed off): 28 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults

The slew items of the other four corners and modes failed on the same pin
(136.9 ps at TT, and the same figures in the shift mode). Every other
check passed. The project's checks on the ECO passed, and so did the
ECO's own checks, whose data-net slew check leaves clock pins out::

   eco change: 1347 of 52116 base instances added or resized (2.58%), limit 4%
   eco hold: 4762 hold buffers, 4760 of the base's and 2 of the ECO's
   eco hold: 483.2 um2 of 6832.0 um2 cell area (7.07%), limit under 10%
   eco frozen: 0 of 6039 frozen cells and 0 of 447 clock nets changed, limit 0
   eco reroute: 56254 routed signal nets in the ECO: 1218 new, 1517 of the base's rerouted, 53519 kept as they were
   eco reroute: 2735 nets rerouted or new, 4.9% of the ECO's routed signal nets
   eco-checks: PASS

.. table:: The ECO with the changed nets routed alone and a second hold round, against release 1.0

   ===========================================  ===================  ===================
   Figure (sign-off's)                          Release 1.0          This trial
   ===========================================  ===================  ===================
   Sign-off verdict                             PASS, 30 passed      FAIL (slack, electrical)
   Setup, SS / TT / FF                          +2.0 / +180.6        -8.6 / +185.3
                                                / +262.3 ps          / +266.2 ps
   Hold, SS / TT / FF (10 ps uncertainty)       +19.2 / +14.2        +23.7 / +14.4
                                                / +0.2 ps            / -1.2 ps
   Worst clock pin transition, SS               under 125 ps         138.7 ps
   Clock skew                                   67.5 ps              83.8 ps
   Cells added / resized                        1,216 / 127          1,218 / 129
   Nets rerouted, sign-off's count              30,810               2,745
   Nets rerouted or new, by shapes              30,552               2,735
   Signal wire                                  452,107 um           451,523 um
   ===========================================  ===================  ===================

The causes, read in sign-off's reports and in the databases:

* The lane clock net ``clknet_2_2_0_gen_lane[1].u_lane.lane_clk``, which the
  first round gives double spacing (127.5 ps at a load in the base), was
  routed again among the kept wires of its neighbours. It came out 187.4
  um long with 170 vias and 24.1 um on M7, against 175.2 um and 103 vias in
  the base and 176.8 um and 100 vias in the full reroute of release 1.0.
  Its leaf buffer ``clkbuf_leaf_48`` then read 138.7 ps at SS, over the
  125 ps that the SDC sets on every pin (``electrical``).
* The same net slows the capture clock of lane 1: ``clkbuf_leaf_47`` took
  71.6 ps at FF, and the shift path from ``scan_in[6]`` to
  ``gen_lane[1].u_lane.emit_data[1]$_DFF_P_/SI`` missed hold by 1.2 ps in
  both modes.
* Setup at SS missed by 8.6 ps at ``gen_lane[0].u_clip_pack.record_data[163]``,
  through the repair's slew buffers (``place17756``, ``load_slew26487``,
  ``load_slew26486``). The same endpoint read +5.6 ps in release 1.0's ECO
  and +36.6 ps in the base. The second round's own timing read it at -4.7
  ps before its setup repair and +5.8 ps after; sign-off reads it after
  the second route.

The retire clock net of lane 0's clip-and-pack unit, spaced too, came out
with 34 vias against 11 in the base and in release 1.0.

The second round cleared the wires of 4 nets, but its route changed 50.
Of the 49 cells on sign-off's failing setup path, its launch and capture
clock included, 9 drive a net whose
drawn wire differs between the first round's database and the second's,
8 of them clock nets of the trunk (``clkbuf_0_clk``, ``clkbuf_regs_0_clk``,
``clkbuf_0_clk_regs`` and five ``delaybuf_*_clk``) and one data net
(``_40066_``). So a route of a few changed nets still moves the clock
trunk's wires, and sign-off times the setup path after those moves, where
the second round's setup repair timed it before them. This was read with a
short OpenROAD script, not kept in the repository, that compared the
decoded wires (``scripts/wire_pieces.tcl``) of each path cell's output net
in the two databases.

Result
------

This is the second attempt at routing only the changed nets, and it
failed sign-off. The second hold round mends what it was built for: the
swap step's check, which times every endpoint at FF, read +6.5 ps where it
had read -0.3 ps, and sign-off's one hold miss at FF is at another pin. The misses that
remain come from routing the two spaced clock nets among kept wires, and
from setup moving between the second round's timing and sign-off's.

The second round stays in the flow as an option (``ECO_HOLD_ROUND = 1``,
off by default), and the ECO clears every wire as in release 1.0
(``ECO_WIRES = all``). With both at their defaults, ``make eco`` makes the
same database as release 1.0 (:doc:`signoff-sixth`). A third attempt would
clear the wires of the signal nets beside each spaced clock net's old
route too, so that the router can keep the clock net on its path, and
would list setup as well as hold on the routed repair; neither is built.
