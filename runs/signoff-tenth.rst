Tenth sign-off: the ECO of the base of 41e8d10, with hold chains
=================================================================

The RTL is that of c9a0675 (``runs/rtl-repair-holding.rst``), and the base
is laid out by the flow of 41e8d10 (``runs/signoff-ninth.rst``). This
record holds the runs that followed the ninth: one ``make signoff`` whose
ECO stopped in its hold check, its fix, and the ``make signoff`` after it.

make signoff at 081b3b8
-----------------------

e41d384 changed a comment of ``flow/cts_post.tcl``, a hashed input of the
clock tree, so ``make signoff`` at 081b3b8, in the build folder of the
ninth record's runs, laid the base out again from the clock tree with the
same commands: clock tree 10 minutes, global route 11, detailed route 36
(0 violations), 61 minutes in all. Its DEF, without comment lines, and its
netlist are those of the base of 41e8d10, and the base's sign-off gave the
same figures to the last digit of its report::

   SIGNOFF PASS medellin_ge: 30 passed; not applicable: frozen, antenna, rebuilt, levels

(setup +13.8 ps at SS, hold +8.9 ps at FF, 52,819 cells, skew 87.8 ps).
The base's project checks passed (``project-checks: PASS``).

The ECO in the same run:

* Listing on the start: 39 hold endpoints under 10 ps at FF, 3 at SS.
* Repair: 1,175 cells added, 149 resized, no cell of the start moved, no
  clock net spaced; the global-route pass left 98.0 ps at worst on the
  changed nets.
* Full reroute: 0 violations in 36 minutes, 31,352 nets rerouted.
* Second hold round: 12 endpoints at FF and 3 at SS, 12 buffers, five of
  them on output ports (``out_data[114]``, ``[118]``, ``[134]``, ``[135]``,
  ``[136]``), which the repair put on each port's own pin; 96 nets
  rerouted, 0 violations. This is the first ECO in which the port
  buffering of 76c6f1a ran.
* Threshold swaps: 14 cells, no data pin over 122 ps at SS.
* The swap step's hold check at FF stopped the ECO::

     swap: FAIL, hold under zero at fast: 0 swapped cells, worst -7.0 ps

So the ECO had no GDS, no sign-off run and no views.

The two endpoints under zero, read in a session of their own on the
swapped database with the check's extraction, the functional SDC and the
ECO's margins at FF::

   gen_lane[0].u_lane.u_fma.x4_normalized[58]$_SDFF_PN0_/SE   -7.0 (VIOLATED)
   gen_lane[0].u_lane.u_fma.x4_exponent[3]$_DFF_P_/SE         -4.1 (VIOLATED)

   Startpoint: scan_enable (input port clocked by clk)
   Endpoint: gen_lane[0].u_lane.u_fma.x4_normalized[58]$_SDFF_PN0_
                         287.0  287.0   clock network delay (propagated)
        1    1.0    5.8    1.5  288.5 v scan_enable (in)
       11   19.9   19.2   16.4  304.9 v input190/Y (BUFx8_ASAP7_75t_L)
        1    0.5    5.8   19.5  334.0 v hold_repair_028613/Y (BUFx2_ASAP7_75t_R)
        1    1.0    5.9   12.4  346.4 v hold_hold_round_028654/Y (BUFx2_ASAP7_75t_R)
                               346.5   data arrival time
                         339.0  339.0   clock network delay (propagated)
                          10.0  349.0   clock uncertainty
                           4.5  353.5   library hold time
                                -7.0   slack (VIOLATED)

Both come from ``scan_enable``, which the flow's SDC leaves free so that the
shift paths get their hold repair, and which sign-off holds by case
analysis in both of its modes. The three scan-enable pins of that FMA were
listed on the start at -32.3, -30.1 and -15.4 ps at FF (-51.4, -49.6 and
-26.3 ps at SS). The repair gave each pin one buffer (19.5 to 20.3 ps at
FF); after the reroute they read -18.5, -15.7 and -1.5 ps, the second hold
round gave each one more (12.4 ps), and they ended at -7.0, -4.1 and
+10.0 ps. One buffer a round cannot cover a deficit of 30 ps.

Two runs beside it were stopped:

* An ECO of a copy of the base of 41e8d10 on 7 threads, started beside
  the base's run from the clock tree to see the ECO an hour earlier. Its
  repair's detailed route held 24.3 GiB, and the base's detailed route
  beside it 16.1 GiB on its way to a peak of 22.6 GiB, against the
  machine's 47 GiB. It was stopped in the first
  pass of its reroute. Its repair's log lines matched the ECO above up to
  there (1,903 changed nets, 98.0 ps after the global-route pass).
* ``make signoff`` at 081b3b8 from an empty build folder, in a second
  clone, for a whole run from nothing. It was stopped in its global route
  once the ECO above had failed, since its ECO would have stopped the same
  way, and since its detailed route and the next ECO's could not share the
  memory.

CI at 081b3b8, from a fresh clone with an empty home folder, passed in
12 minutes 7 seconds while the base's detailed route ran beside it.

The fix, at dc3450f
-------------------

The ECO's hold repair (``flow/route_repair.tcl``) now puts a chain of
buffers on each listed endpoint: as many as bring its listed slack up to
the listing's margin of 10 ps with each buffer counted at 12 ps, the least
that one added in a chain at FF above, and one at least. An endpoint
listed at -2 ps or more still gets one buffer, so only the three
scan-enable pins are treated differently on this base. A pin listed at both
corners takes its count from the FF listing, which is read first; at SS a
buffer adds more than 12 ps.

make signoff at dc3450f and at ecf283d
--------------------------------------

``make signoff`` at dc3450f found the base up to date and ran the ECO
again (about 65 minutes):

* Listing on the start: as before, 39 endpoints at FF and 3 at SS.
* Repair: chains of 4, 4 and 3 buffers on the three scan-enable pins,
  47 hold buffers in all; 1,183 cells added, 149 resized, no cell of the
  start moved, no clock net spaced; 98.0 ps at worst on the changed nets
  after the global-route pass.
* Full reroute: 0 violations, 31,044 nets rerouted.
* Second hold round: 5 endpoints (2.1 to 9.1 ps at FF, none at SS, no
  scan-enable pin and no port among them), 5 buffers. The route of the
  changed nets stopped with DRT-1231 (a scan-enable pin of lane 1 without
  an access point), so the repair cleared every wire and routed the block
  again, as it is written to: 0 violations, 28,618 nets rerouted.
* Threshold swaps: 13 cells, no data pin over 122 ps at SS; the hold
  check at FF read +9.6 ps and passed.

Its sign-off failed one item only::

   FAIL  electrical   13 of 14 items passed, 94 s
           fail pending/*: nothing fails under the pending row medellin_ge_eco:electrical: remove the row

ecf283d removed that row, and ``make signoff`` at ecf283d, with nothing to
rebuild, ran both sign-offs, the checks and the views again::

   SIGNOFF PASS medellin_ge: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS medellin_ge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's figures from that run: setup +7.8 / +173.6 / +258.3 ps at SS /
TT / FF, hold +37.9 / +21.0 / +9.9 ps with 10 ps uncertainty, 54,007
placed cells, cell area 6,943.5 um2, skew 87.0 ps, register clock pins
54.0 ps at TT, 114.1 mW, IR drop 2.95%.

Both revisions' project checks passed. The ECO's checks
(``make eco-checks``, in the same run):

* change share: 1,188 added and 164 resized, 1,352 of 52,836 base
  instances (2.56%, limit 4%): PASS;
* hold share: 4,839 hold buffers, 52 of them the ECO's, 487.9 of
  6,943.5 um2 (7.03%, limit under 10%): PASS;
* frozen cells: 0 of 6,138 frozen cells and 0 of 500 clock nets changed:
  PASS;
* data slew: no data pin over 125 ps at any corner and mode, worst 121.8
  ps at SS; worst clock-network pin 98.6 ps at SS
  (``clkbuf_0_u_vertex_in.input_clk/A``): PASS;
* rerouted nets: FAIL, as its pending row says: 31,333 nets rerouted or
  new (55.0%), 365 of 500 clock nets drawn again.

So ``make signoff`` at ecf283d ends ``signoff: FAIL in
eco-project-checks``, on ``eco-rerouted-nets`` alone. The hand-off views of
both revisions were written.

The routed picture of the ECO is ``runs/signoff-tenth-eco.png``; that of
the base is ``runs/signoff-ninth.png``.

Release bars
------------

``signoff run --release`` at 5a028b8 on the databases of that run, each
with its own ``--out``, side by side::

   SIGNOFF PASS medellin_ge: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS medellin_ge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI at 5a028b8, from a fresh clone with an empty home folder, passed in 18
minutes 43 seconds beside those two runs.

Worst paths of the ECO
----------------------

From ``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` of the
ECO's sign-off in ``make signoff`` at ecf283d::

   Startpoint: u_sequencer.w_out_enable$_DFF_P_
   Endpoint: gen_lane[1].u_clip_pack.record_data[164]$_DFF_P_
      1.6064   data required time
     -1.5986   data arrival time
      0.0078   slack (MET)

   Startpoint: gen_lane[1].u_lane.emit_element[42]$_DFF_P_
   Endpoint: gen_lane[0].u_clip_pack.record_data[67]$_DFF_P_
      0.3397   data required time
     -0.3496   data arrival time
      0.0099   slack (MET)

Before and after
----------------

.. table:: ECOs of the base of 41e8d10

   ===========================  ==================  ==================
   Figure                       ECO at 081b3b8      ECO at dc3450f
   ===========================  ==================  ==================
   Hold buffers, first round    39                  47 (chains 4, 4, 3)
   Second hold round            12 endpoints        5 endpoints
   Swap check, hold at FF       -7.0 ps, FAIL       +9.6 ps, PASS
   ECO sign-off                 not reached         PASS, 30 (ecf283d)
   Setup SS / hold FF (ps)      n/a                 +7.8 / +9.9
   Placed cells                 n/a                 54,007
   Worst clock pin, SS          n/a                 98.6 ps
   ===========================  ==================  ==================
