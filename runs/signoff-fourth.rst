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
     - ECO_RESULT
