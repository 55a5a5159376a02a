Sixth sign-off: release 1.0 from one clean ``make signoff``
===========================================================

Release 1.0 was first signed off by two ``make signoff`` runs in one build
folder, at 126ecbb and then at f3daca5 (:doc:`signoff-fifth`). This run
repeats it as a single ``make signoff`` at a single commit from an empty
build folder.

The run
-------

A fresh clone of 84843ee, with ``build`` a link to an empty folder, ran
``make signoff`` on 8 threads from 05:23:57 to 08:24:20 (180 minutes).
84843ee differs from f3daca5 in records, documents and the ECO checks'
shared procedures (``scripts/eco_common.tcl``), none of which is an input
of a flow stage.

* The base took 73 minutes to GDS: synthesis 2, floorplan under 1, global
  placement 5, placement repair under 1, clock tree 5, global route 10.6,
  detailed route 44.7 (41.4 of it in the router, no violation after the
  last pass, 22.6 GB at its peak) and the final step 4.
* The ECO took 60 minutes: the two listing sessions, the repair with the
  full reroute (its detailed route 46.8 minutes, 25.7 GB at its peak), the
  threshold swaps and the final step. Its repair and swaps made the same
  changes as in release 1.0 (1,216 cells added, 127 resized).
* Both sign-off runs, the project's checks on both revisions, the ECO's
  checks and the views of both followed, side by side as ``make signoff``
  runs them.

The run ended::

   SIGNOFF PASS medellin_ge: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS medellin_ge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: every step ended without a failure
   make signoff exit 0

and the ECO's checks read::

   eco change: 1216 added, 127 resized, 0 removed
   eco slew: SS func: 180902 pins examined, worst data pin place16828/A at 121.9 ps, limit 125 ps
   eco slew: FF func: 180902 pins examined, worst data pin _46833_/B at 90.4 ps, limit 125 ps

Same figures as release 1.0
---------------------------

Each figure in the ``report.json`` of both sign-off runs was compared with
the same figure of the second run of :doc:`signoff-fifth` (the release 1.0
databases). All 1,371 of the base's and 1,404 of the ECO's are equal, except
for each check's time, the paths of the build folder in the texts, the
RTL simulation's time, and the hashes of the two GDS files. The sign-off
timing reports of both modes (``timing/*/SS/setup.rpt`` and
``timing/*/FF/hold.rpt``) are byte for byte the same in both revisions, so
the committed worst-path excerpts of :doc:`signoff-fourth` stand for this
run too.

The views of both revisions are byte for byte the same as release 1.0's,
except the two SPEF files of each revision, which differ only in their
``*DATE`` line, and the two GDS files. A short Python script, not kept in
the repository, read both GDS files record by record and left out the dates
of the library and of each structure: the records of each revision, 8,161,105
for the base and 8,281,116 for the ECO, are then the same.

Release runs
------------

``signoff run --release`` on the databases of this run, each in a folder
of its own, one after the other (the base's from 08:32 to 09:20 beside a
trial ECO, :doc:`eco-hold-round`; the ECO's from 09:20 to 09:53):

* ``signoff run signoff/medellin_ge.toml --release``: ``SIGNOFF PASS
  medellin_ge: 30 passed; not applicable: frozen, antenna, rebuilt,
  levels``.
* ``signoff run signoff/medellin_ge_eco.toml --release``: ``SIGNOFF PASS
  medellin_ge_eco: 30 passed; not applicable: antenna, rebuilt, levels,
  faults``.

Their figure lines::

   figures: bench_lane_cycles_per_vertex=16 synth_cells=42605 die_area_um2=60368 core_area_um2=58264 cell_area_um2=6723.9 wire_length_um=4.509e+05 power_mw=113.55 period_ns=1.25 setup_slack_ns=0.010018 hold_slack_ns=0.01051 timed_endpoints=27784 exceptions=8 excepted_endpoints=1352 max_delays_ns=11.25
   figures: bench_lane_cycles_per_vertex=16 synth_cells=42605 die_area_um2=60368 core_area_um2=58264 cell_area_um2=6831.8 wire_length_um=4.5211e+05 power_mw=113.61 period_ns=1.25 setup_slack_ns=0.002026 hold_slack_ns=0.000155 timed_endpoints=27784 exceptions=8 excepted_endpoints=1352 max_delays_ns=11.25

The ECO after 84843ee
---------------------

88899b3 adds the optional second hold round (:doc:`eco-hold-round`) and
puts the ECO's settings into its stage's hash, so ``make`` rebuilds the
ECO. ``make eco`` at that commit's ECO inputs, with the default settings
(``ECO_WIRES = all``, ``ECO_HOLD_ROUND = 0``), on a copy of this run's
base stages, ran from 09:22 to 10:25 on 8 threads and printed ``flow: no
second hold round (ECO_HOLD_ROUND = 0)``. Its ``6_final.odb`` is byte for
byte this run's, and its ``6_final.gds`` is the same record by record with
the dates left out. No sign-off run was made on it.

.. table:: Release 1.0, its first sign-off against this run

   ===========================================  ===================  ===================
   Figure                                       f3daca5, two runs    84843ee, one run
   ===========================================  ===================  ===================
   Build folder at the start                    Empty at 126ecbb     Empty
   ``make signoff`` runs                        2                    1
   Base: setup SS, hold FF                      +10.0 / +10.5 ps     +10.0 / +10.5 ps
   ECO: setup SS, hold FF                       +2.0 / +0.2 ps       +2.0 / +0.2 ps
   ECO: instances added or resized              1,343 (2.58%)        1,343 (2.58%)
   ECO: hold buffers' share of cell area        7.07%                7.07%
   ECO: nets rerouted or new                    30,552               30,552
   Time of the last ``make signoff``            114 min              180 min
   ===========================================  ===================  ===================

What this run did not do
------------------------

It did not record: ``signoff.csv`` is as the ``--record`` runs of
:doc:`signoff-fourth` wrote it. The routed pictures that the flow's final
step drew for both revisions (``final_routing.webp.png``) are byte for
byte the committed ``signoff-fourth.png`` and ``signoff-fourth-eco.png``.
