Fourth sign-off: both revisions from a clean checkout
=====================================================

Base
----

A fresh clone of c00982c with an empty build folder ran ``make signoff``
on 8 threads. The base took 68 minutes to GDS: synthesis 2, floorplan
under 1, global placement 4, placement repair under 2, clock tree 5,
global route 9.4, detailed route 41.9 (23.4 GB at its peak) and the final
step 3. Its whole sign-off run then took 39 minutes. The routed picture is
``signoff-fourth.png``; the worst setup and hold paths are
``signoff-fourth-setup.txt`` and ``signoff-fourth-hold.txt``.

The flow's changes since d4c7b53 (:doc:`hold-cells`): hold is repaired
with the kit's delay cells, and the clock step splits slow tree nets of two
loads and more, six of them in this build. After global route the block
had 4,760 hold cells (4,664 ``HB4xp67``, the rest BUFx2 to BUFx6f) where
d4c7b53 had 8,002 BUFx2. Detailed routing ended with no violation.

``signoff run signoff/medellin_ge.toml`` on this build::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 29 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  parasitics   3 of 3 items passed, 142 s
   PASS  electrical   13 of 13 items passed, 143 s
   PASS  slack        42 of 42 items passed, 147 s
   PASS  corners      11 of 11 items passed, 152 s
   PASS  crossings    4 of 4 items passed, 174 s
   PASS  lvs          7 of 7 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 704 s
   PASS  exceptions   3 of 3 items passed, 1038 s
   PASS  clocks       16 of 16 items passed, 1038 s
   PASS  constrained  19 of 19 items passed, 1038 s
   PASS  sdc          22 of 22 items passed, 1039 s
   PASS  bench        15 of 15 items passed, 1431 s
   PASS  routing      6 of 6 items passed, 1442 s
   PASS  macros       19 of 19 items passed, 1451 s
   PASS  gatesim      24 of 24 items passed, 1455 s
   PASS  coverage     3 of 3 items passed, 1463 s
   PASS  power        3 of 3 items passed, 1510 s
   PASS  rtl          7 of 7 items passed, 1587 s
   PASS  ir           2 of 2 items passed, 1636 s
   PASS  mutants      2 of 2 items passed, 1657 s
   PASS  drc          3 of 3 items passed, 1677 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 617 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS medellin_ge: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``record`` compared the run with ``signoff.csv`` as d4c7b53's build had
recorded it, and every main figure was within its 2%.

.. table:: The base, clean build of d4c7b53 against clean build of c00982c, sign-off figures

   ===========================================  ===============  ===============
   Figure                                       d4c7b53          c00982c
   ===========================================  ===============  ===============
   Placed cells                                 55,317           52,099
   Hold cells                                   8,002            4,760
   Cell area                                    6,819.4 um2      6,723.9 um2
   Setup, SS / TT / FF, both modes              +14.4 / +180.2   +10.0 / +168.0
                                                / +268.8 ps      / +255.7 ps
   Hold, SS / TT / FF, both modes               +38.8 / +22.3    +17.9 / +15.4
                                                / +3.4 ps        / +10.5 ps
   Clock skew, sign-off's figure                70.9 ps          76.9 ps
   Signal wire                                  453,085 um       450,895 um
   Static drop, worst region                    2.94%            2.94%
   Power, workload at TT                        113.7 mW         113.5 mW
   DRC and router violations                    0                0
   ===========================================  ===============  ===============

The hold cells' share of the base alone, by ``make eco-hold-share`` with
the base's final database named as both databases::

   eco hold: 4760 hold buffers, 4760 of the base's and 0 of the ECO's
   eco hold: 483.2 um2 of 6723.9 um2 cell area (7.19%), limit under 10%
   eco hold: PASS

The worst setup path at SS is a port path, ``out_ready`` to
``u_vertex_out.out_data[24]``, at +10.0 ps. The worst hold path at FF
runs from ``u_control_registers.microcode_data[37]`` into a microcode
macro, at +10.5 ps. The 10.0 ps of setup at SS is what the ECO has to keep.

ECO
---

The listing sessions found no hold endpoint under 3 ps at either corner
with the ECO's 10 ps of hold uncertainty, so the ECO adds no hold buffer:
the base's worst hold at FF is +10.5 ps with 5 ps of uncertainty. The
repair with the 20% slew margin added 1,216 buffers and resized 174 cells.
Three attempts stopped before a usable database; each is kept here.

.. list-table:: ECO attempts on the base of c00982c
   :header-rows: 1
   :widths: 14 40 46

   * - Commit
     - Change
     - Outcome
   * - c00982c
     - The ECO stage as ``make signoff`` ran it
     - ``repair: 5 cells of the start moved``: the fit check of the resizes
       compared with unchanged cells and the core's right edge alone. The
       stage was stopped in its detailed route, since the frozen placement
       would fail, and ``make signoff`` ended ``signoff: FAIL in eco-stage
       views`` after the base's sign-off and checks had passed.
   * - d6535f1
     - Resizes checked against rows and earlier resizes, resized cells
       locked; clock nets over 110 ps at double width and spacing
     - Stopped in legalization: ``place16403 (BUFx3_ASAP7_75t_R) overlaps
       place16393 (BUFx4_ASAP7_75t_R)``, DPL-0033. ``place16403``'s resize
       was undone after ``place16393``'s had been kept over its footprint.
   * - 402035c
     - Each start cell holds its footprint before the resize
     - ``repair: 0 cells of the start moved``, 48 resizes undone, 1,216
       cells added and 126 resized. The two clock nets over 110 ps
       (``clknet_2_2_0_gen_lane[1].u_lane.lane_clk`` at 127.5 ps and
       ``gen_lane[0].u_clip_pack.retire_clk`` at 118.8 ps) got double width
       and spacing. The detailed route went from 15,985 violations to 79
       after its fourth pass and then stayed at 6 to 15 up to its 22nd
       (3 RECTONLY on M4 and 3 on M5); it was stopped there.
   * - 2b42624
     - Double spacing alone on those clock nets, the tree builder's own
       rule on the root nets
     - 0 cells of the start moved; the detailed route converged to no
       violation in 50 minutes (``repair: 56252 nets rerouted, 55036 of
       them cleared by the repair``). This is the ECO revision below.

Base's release run
------------------

``signoff run signoff/medellin_ge.toml --release`` on the base's databases,
after the ``--record`` run (``SIGNOFF PASS medellin_ge: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, record``)::

   SIGNOFF PASS medellin_ge: 30 passed; not applicable: frozen, antenna, rebuilt, levels

ECO revision
------------

``make eco`` ran in a clone of 2b42624 on a copy of the base's build, whose
stage hashes matched, so only the ECO ran. A first sign-off run of the ECO
with ``--only electrical,slack,frozen``::

   PASS  frozen       7 of 7 items passed, 85 s
   OPEN  electrical   11 of 13 items passed, 103 s
        fail slew/func/SS: 10 pins over; worst gen_lane[1].u_lane.w2_result[23]$_DFF_P_/D 0.1318 ns (at most 0.125), _40831_/A 0.1264 ns (at most 0.125) [...]
        fail slew/shift/SS: 10 pins over; [...]
   PASS  slack        42 of 42 items passed, 104 s
   figures: period_ns=1.25 setup_slack_ns=0.002026 hold_slack_ns=0.000155

The two spaced clock nets no longer break 125 ps at any corner. The ten
pins over it are data pins of three nets, which ``make eco-data-slew``
names (SS, functional mode)::

   eco slew: SS func: data pin over the limit: place16776/Y 125.1 ps on net16772
   eco slew: SS func: data pin over the limit: gen_lane[1].u_lane.w2_result[23]$_DFF_P_/D 131.8 ps on net26547
   eco slew: SS func: data pin over the limit: _45839_/A1 126.2 ps on net26547
   (six more pins of net26547 at 126.0 to 126.3 ps)
   eco slew: SS func: data pin over the limit: _40831_/A 126.4 ps on net26918
   eco slew: SS func: FAIL, 10 data pins over 125 ps

``net26547`` is driven by ``load_slew26551``, a BUFx2 (LVT) that the ECO's
repair added to drive 7 loads over 88.8 um of wire. The repair reads the
extraction of the start, which holds no parasitics for the nets that it
makes, and the timer then falls back to wire-load models (EST-0027 in the
repair's log), so it judged these nets far too kindly. ``net26918`` is a
single-load net of 69.4 um behind ``wire26922``, an RVT BUFx2 that the
repair also added. ``net16772`` is a net of the base, 45.2 um routed there
and 45.6 um after the ECO's reroute, behind ``place16776``, an RVT BUFx2. At TT and FF no data pin is over (worst 93.2 and 90.4 ps).

A third attempt was measured on a copy and not applied. Three threshold
swaps keep every footprint, pin and wire of the kit's cells:
``load_slew26551`` from LVT to SLVT, ``wire26922`` and ``place16776`` from
RVT to LVT. On sign-off's SS extraction, with the SLVT Liberty added, the
project's check then passed::

   eco slew: SS func, Vt trial: 180902 pins examined, worst data pin place16828/A at 121.9 ps, limit 125 ps
   eco slew: SS func, Vt trial: PASS, no data pin over 125 ps (0 clock-network pins over it)

The ECO's flow, views and checks read only the LVT and RVT libraries, so
the swaps need those lists widened, a new GDS and a new sign-off run; none
of that is done yet.

``make eco-checks`` on the ECO (``eco-data-slew`` on the first run's
extraction)::

   eco change: 1342 of 52116 base instances added or resized (2.58%), limit 4%
   eco change: PASS
   eco hold: 4760 hold buffers, 4760 of the base's and 0 of the ECO's
   eco hold: 483.0 um2 of 6831.8 um2 cell area (7.07%), limit under 10%
   eco hold: PASS
   eco frozen: 0 of 6039 frozen cells and 0 of 447 clock nets changed, limit 0
   eco frozen: PASS
   eco slew: FAIL
   eco-checks: FAIL, eco-data-slew

``make physical-check`` on the ECO::

   physical: 53315 placed cells and 17 macros, +6.6% from 50000
   physical: starting utilization 52.8% (limit 53% +/-1), now 56.5% (6832 um2 cells, 18769 um2 macros)
   physical: PASS

``signoff run signoff/medellin_ge_eco.toml --record`` on the ECO, with the
ten pins listed in ``signoff/pending``::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  design       14 of 14 items passed, 137 s
   PASS  crossings    4 of 4 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 182 s
   PASS  parasitics   3 of 3 items passed, 186 s
   OPEN  electrical   11 of 13 items passed, 186 s
   PASS  slack        42 of 42 items passed, 194 s
   PASS  corners      11 of 11 items passed, 199 s
   PASS  frozen       7 of 7 items passed, 260 s
   PASS  lvs          7 of 7 items passed, 349 s
   PASS  bench        15 of 15 items passed, 1103 s
   PASS  macros       19 of 19 items passed, 1128 s
   PASS  coverage     3 of 3 items passed, 1128 s
   PASS  routing      6 of 6 items passed, 1294 s
   PASS  rtl          7 of 7 items passed, 1363 s
   PASS  power        3 of 3 items passed, 1436 s
   PASS  exceptions   3 of 3 items passed, 1521 s
   PASS  clocks       16 of 16 items passed, 1522 s
   PASS  constrained  19 of 19 items passed, 1522 s
   PASS  sdc          22 of 22 items passed, 1523 s
   PASS  gatesim      24 of 24 items passed, 1548 s
   PASS  ir           2 of 2 items passed, 1607 s
   PASS  drc          3 of 3 items passed, 1613 s
   PASS  mutants      2 of 2 items passed, 1620 s
   SIGNOFF OPEN medellin_ge_eco (not signed off): 28 passed; open: electrical;
     not applicable: antenna, rebuilt, levels, faults, record

The routed picture of the ECO is ``signoff-fourth-eco.png``; its worst
paths are ``signoff-fourth-eco-setup.txt`` (+2.0 ps at SS, ``u_sfu.feed_lane[0]``
to ``u_sfu.decoded_c2[4]``) and ``signoff-fourth-eco-hold.txt`` (+0.2 ps at
FF, ``u_sequencer.w_out_word[1]`` to a clip-and-pack store register of
lane 0).

The project's checks on the ECO (``make physical-check scan-sim x-check
ir-regions`` with the ECO's database and sign-off folder) passed: 53,315
placed cells, 79,215 flop states shifted with no mismatch, no unknown
output after reset, and a worst region of 2.94% (VSS, southwest). ``make
views-eco`` wrote the ECO's views into ``build/views/eco`` and read back
all seven; the base's were written by the clean ``make signoff``.

.. table:: Base against ECO, sign-off figures

   ===========================================  ===============  ===============
   Figure                                       Base             ECO
   ===========================================  ===============  ===============
   Setup, SS / TT / FF, both modes              +10.0 / +168.0   +2.0 / +180.6
                                                / +255.7 ps      / +262.3 ps
   Hold, SS / TT / FF, both modes               +17.9 / +15.4    +19.2 / +14.2
                                                / +10.5 ps       / +0.2 ps
   Hold uncertainty                             5 ps             10 ps
   Transition over 125 ps (ECO's limit)         n/a (160 ps)     10 data pins at SS
   Placed cells                                 52,099           53,315
   Cell area                                    6,723.9 um2      6,831.8 um2
   Hold cells, share of cell area               7.19%            7.07%
   Signal wire                                  450,895 um       452,107 um
   Static drop, worst region                    2.94%            2.94%
   Power, workload at TT                        113.5 mW         113.6 mW
   ===========================================  ===============  ===============

.. table:: The ECO, first run (on d4c7b53's base) against this one (on c00982c's base)

   ===========================================  ===============  ===============
   Figure                                       eco-first        2b42624
   ===========================================  ===============  ===============
   Cells added / resized                        263 / 12         1,216 / 126
   Share of the base's instances                0.50%            2.58%
   Hold buffers added                           8                0
   Hold cells' share of cell area               8.54%            7.07%
   Setup at SS                                  +10.6 ps         +2.0 ps
   Hold at FF (10 ps uncertainty)               +3.0 ps          +0.2 ps
   Clock-tree pins over 125 ps at SS            2                0
   Data pins over 125 ps at SS                  2 (127.8 ps)     10 (131.8 ps)
   Start cells moved                            0                0
   ===========================================  ===============  ===============
