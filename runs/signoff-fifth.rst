Fifth sign-off: release 1.0
===========================

First run: a fresh clone of 126ecbb
-----------------------------------

A fresh clone of 126ecbb with an empty build folder ran ``make signoff``
on 8 threads from 00:24 to 02:37 (132 minutes 53 seconds). The base took
74 minutes to GDS: synthesis 2, floorplan under 1, global placement 4.4,
placement repair under 1, clock tree 5.8, global route 10.7, detailed
route 43.8 and the final step 3.3. For 27 minutes of the detailed route a
trial ECO route shared the machine (:doc:`eco-swap`), and CI ran beside
it for 13 minutes. The detailed route ended with no violation after its
sixth pass.

The base is the same as the clean build of c00982c (:doc:`signoff-fourth`),
since no input of its stages changed by content: its sign-off figures
below are equal to that build's to the last digit given. Its whole sign-off
run ended ``SIGNOFF PASS medellin_ge: 30 passed; not applicable: frozen,
antenna, rebuilt, levels``, and the project's checks passed::

   x-check: PASS
   scan-sim: PASS
   physical: 52099 placed cells and 17 macros, +4.2% from 50000
   physical: 0 SLVT cells, 0.0% of the cells (limit 35%)
   physical: starting utilization 52.8% (limit 53% +/-1), now 56.3% (6724 um2 cells, 18769 um2 macros)
   ir-regions: VSS southwest  20.6 mV (2.94%) at u_register_file.gen_copy\[1\].gen_macro\[0\].u_regfile.u_macro

The ECO stage routed the changed nets alone and failed in the swap step's
hold check, at -0.3 ps at FF (:doc:`eco-swap`), so the run ended
``signoff: FAIL in eco-stage views``.

Second run: f3daca5 in the same build folder
--------------------------------------------

f3daca5 changes only the ECO: it clears every wire again and counts the
rerouted nets by their shapes. The checkout moved to it and ``make
signoff`` ran again in the same build folder, from 02:37. Every base stage
was up to date by the content of its inputs, so make rebuilt none of them.
The run rebuilt the ECO and ran both sign-off runs, the project's checks
on both revisions, the ECO's checks and the views of both.

The ECO took about 65 minutes: the two listing sessions, the repair with
a full reroute (54.5 minutes, 50 of them in the detailed route, 25.6 GB at
its peak), the threshold swaps and the final step. Its repair made the same
changes as the ECO of 2b42624, and its swaps the same three::

   repair: 0 hold endpoints under 3 ps at fast
   repair: 0 hold endpoints under 3 ps at slow
   repair: 1216 cells added and 126 resized, of 57574 in the start
   repair: 0 cells of the start moved
   repair: every signal wire cleared, 55036 in all
   repair: detailed route took 3008 s
   repair: 0 violations in the detailed router's report
   repair: 30552 nets rerouted, 55036 of them cleared by the repair
   swap: before, 10 data pins over 125 ps at slow, worst gen_lane\[1\].u_lane.w2_result\[23\]$_DFF_P_/D 131.8 ps on net26547
   swap: round 1, place16776 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L, net net16772 at 125.1 ps (1 pins over 122 ps)
   swap: round 1, load_slew26551 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL, net net26547 at 131.8 ps (8 pins over 122 ps)
   swap: round 1, wire26922 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L, net net26918 at 126.4 ps (2 pins over 122 ps)
   swap: after, 0 data pins over 125 ps and 0 over the target of 122 ps at slow, worst place16828/A 121.9 ps on gen_lane\[1\].u_clip_pack.record_data\[219\]
   swap: worst hold slack 0.2 ps at fast
   swap: wire26922 BUFx2_ASAP7_75t_L, worst hold slack through it 37.9 ps at fast
   swap: hold check PASS at fast

The routed pictures of both revisions are byte for byte those of the clean
build of c00982c and its ECO (``signoff-fourth.png``,
``signoff-fourth-eco.png``), since the swaps change no wire.

The base's whole sign-off run in this ``make signoff`` ended ``SIGNOFF PASS
medellin_ge: 30 passed; not applicable: frozen, antenna, rebuilt, levels``
with the figures below, and its project checks passed again. The ECO's
whole sign-off run, ``signoff run signoff/medellin_ge_eco.toml``::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 55 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  structure    7 of 7 items passed, 81 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  grid         7 of 7 items passed, 122 s
   PASS  crossings    4 of 4 items passed, 181 s
   PASS  electrical   13 of 13 items passed, 277 s
   PASS  parasitics   3 of 3 items passed, 279 s
   PASS  corners      11 of 11 items passed, 281 s
   PASS  slack        42 of 42 items passed, 281 s
   PASS  frozen       7 of 7 items passed, 297 s
   PASS  lvs          7 of 7 items passed, 413 s
   PASS  clocks       16 of 16 items passed, 917 s
   PASS  constrained  19 of 19 items passed, 917 s
   PASS  exceptions   3 of 3 items passed, 917 s
   PASS  sdc          22 of 22 items passed, 917 s
   PASS  equiv        6 of 6 items passed, 1115 s
   PASS  bench        15 of 15 items passed, 1334 s
   PASS  coverage     3 of 3 items passed, 1400 s
   PASS  routing      6 of 6 items passed, 1550 s
   PASS  power        3 of 3 items passed, 1552 s
   PASS  macros       19 of 19 items passed, 1708 s
   PASS  ir           2 of 2 items passed, 1862 s
   PASS  gatesim      24 of 24 items passed, 2248 s
   PASS  drc          3 of 3 items passed, 2249 s
   PASS  rtl          7 of 7 items passed, 2258 s
   PASS  mutants      2 of 2 items passed, 2291 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS medellin_ge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` compared it with the ECO's rows of ``signoff.csv``, which the
ECO of 2b42624 recorded (:doc:`signoff-fourth`). The project's checks on
the ECO (``make project-checks`` with the ECO's database and sign-off
folder) and the ECO's own checks passed::

   eco change: 1216 added, 127 resized, 0 removed
   eco change: 1343 of 52116 base instances added or resized (2.58%), limit 4%
   eco hold: 4760 hold buffers, 4760 of the base's and 0 of the ECO's
   eco hold: 483.0 um2 of 6831.8 um2 cell area (7.07%), limit under 10%
   eco frozen: 0 of 6039 frozen cells and 0 of 447 clock nets changed, limit 0
   eco reroute: 56252 routed signal nets in the ECO: 1216 new, 29336 of the base's rerouted, 25700 kept as they were
   eco reroute: 30552 nets rerouted or new, 54.3% of the ECO's routed signal nets
   eco slew: SS func: 180902 pins examined, worst data pin place16828/A at 121.9 ps, limit 125 ps
   eco slew: FF func: 180902 pins examined, worst data pin _46833_/B at 90.4 ps, limit 125 ps
   eco slew: PASS at every corner and mode
   eco-checks: PASS

   physical: 53315 placed cells and 17 macros, +6.6% from 50000
   physical: 1 SLVT cells, 0.0% of the cells (limit 35%)
   physical: starting utilization 52.8% (limit 53% +/-1), now 56.5% (6832 um2 cells, 18769 um2 macros)
   ir-regions: VSS southwest  20.6 mV (2.94%) at u_register_file.gen_copy\[1\].gen_macro\[0\].u_regfile.u_macro
   project-checks: PASS

``make views`` then wrote the views of both revisions into
``build/views/base`` and ``build/views/eco`` and read each back (seven
checks a revision: abstract, two timing models, two netlists, two SPEF
files); the ECO's views read the SLVT flavour's Liberty besides LVT and
RVT. The run ended::

   signoff: every step ended without a failure
   make signoff exit 0

It took 113 minutes 56 seconds, from 02:37 to 04:31, beside the release
runs below and CI.

Release runs
------------

``signoff run --release`` on the databases of the second run, each in a
folder of its own (the base's beside the ECO's build, the ECO's beside the
ECO's own sign-off run):

* ``signoff run signoff/medellin_ge.toml --release``: ``SIGNOFF PASS
  medellin_ge: 30 passed; not applicable: frozen, antenna, rebuilt,
  levels`` (46 minutes).
* ``signoff run signoff/medellin_ge_eco.toml --release``: ``SIGNOFF PASS
  medellin_ge_eco: 30 passed; not applicable: antenna, rebuilt, levels,
  faults``.

``signoff run signoff/medellin_ge_eco.toml --record`` on the same ECO
ended ``SIGNOFF PASS medellin_ge_eco: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record``; the rows that it wrote into
``signoff.csv`` are those already there.

A first base ``--release`` run, started during the ECO's detailed route,
was stopped by hand at its ``bench`` check when the machine had 5 GB
left; the run above is the second.

Figures
-------

.. table:: Both revisions, sign-off figures of the second run

   ===========================================  ===============  ===============
   Figure                                       Base             ECO
   ===========================================  ===============  ===============
   Placed cells                                 52,099           53,315
   Cell area                                    6,723.9 um2      6,831.8 um2
   Setup, SS / TT / FF, both modes              +10.0 / +168.0   +2.0 / +180.6
                                                / +255.7 ps      / +262.3 ps
   Hold, SS / TT / FF, both modes               +17.9 / +15.4    +19.2 / +14.2
                                                / +10.5 ps       / +0.2 ps
   Hold uncertainty                             5 ps             10 ps
   Clock skew, sign-off's figure                76.9 ps          67.5 ps
   Signal wire                                  450,895 um       452,107 um
   Static drop, worst region                    2.94%            2.94%
   Power, workload at TT                        113.5 mW         113.6 mW
   DRC and router violations                    0                0
   Nets rerouted, sign-off's count              n/a              30,810
   ===========================================  ===============  ===============

Every figure of the ECO equals that of the ECO of 2b42624 with the swaps
applied by hand (:doc:`eco-swap`).

.. table:: The ECO before and after: 2b42624 (:doc:`signoff-fourth`) against release 1.0

   ===========================================  ===================  ===================
   Figure                                       2b42624              f3daca5
   ===========================================  ===================  ===================
   Sign-off verdict                             OPEN (electrical)    PASS, 30 passed
   Data pins over 125 ps at SS                  10 on three nets     0
   Worst data pin at SS                         131.8 ps             121.9 ps
   SLVT cells                                   0                    1
   Instances added / resized                    1,216 / 126          1,216 / 127
   Setup at SS, hold at FF                      +2.0 / +0.2 ps       +2.0 / +0.2 ps
   Nets rerouted, sign-off's count              30,810               30,810
   Nets rerouted or new, by shapes              30,552               30,552
   ===========================================  ===================  ===================

The worst paths of this run were found in sign-off's reports
(``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` of the base
and of the ECO) and compared line by line with the excerpts of the fourth
sign-off: all four are the same, so ``signoff-fourth-setup.txt``,
``signoff-fourth-hold.txt`` (base, +10.0 and +10.5 ps) and
``signoff-fourth-eco-setup.txt``, ``signoff-fourth-eco-hold.txt`` (ECO, +2.0
ps from ``u_sfu.feed_lane[0]`` to ``u_sfu.decoded_c2[4]``, and +0.2 ps into
``gen_lane[0].u_clip_pack``) stand for this run too.
