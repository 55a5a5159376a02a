Runs
====

Each run below decided something, and has a record of its own. Timing is
with the functional SDC (5% derates, 10% on the macros, 40 ps setup and 5
ps hold uncertainty). Up to detailed placement it is at the slow corner
with ideal clocks and placement parasitics, after ``repair_design`` and
before any timing repair. From the clock tree on it is after the stage's
repair, with the built tree, in a session with one corner, as sign-off
times it, and hold is given at the slow and the fast corner (SS / FF). The
clock tree's rows use placement parasitics with the clock wires on M5. The
global route's row gives the figures of the repair in that step, which has
both corners in one session. The macros' Liberty is typical only, so every
figure that rests on it is an estimate. Area is the cell, tap and macro
area that ORFS reports, with its share of the L in brackets. Overflow is
the global placer's congestion estimate up to placement, and the global
router's overflow after it. DRC is the detailed router's count of
violations. The routed rows give sign-off's own timing on the extracted
layout, and their area is the cell and macro area that sign-off reports.

.. table:: Runs

   =================  ==========  =======================  ========  ========  ===========  ========  =====  ================
   Run                Date        Stage reached            WNS (ps)  TNS (ns)  Hold (ps)    Overflow  DRC    Area (um2)
   =================  ==========  =======================  ========  ========  ===========  ========  =====  ================
   `synth-lanes2`_    2026-12-19  Synthesis                n/a       n/a       n/a          n/a       n/a    23,432 (Liberty)
   `place-first`_     2026-12-19  Detailed place           -247      -6.55     10.7         1.18      n/a    24,432 (53.7%)
   `l-outline`_       2026-12-20  Global place             n/a       n/a       n/a          n/a       n/a    n/a
   `check-faults`_    2026-12-20  Checks only              n/a       n/a       n/a          n/a       n/a    n/a
   `place-second`_    2026-12-20  Detailed place           -181      -2.00     15.8         1.20      n/a    24,451 (54.0%)
   `place-third`_     2026-12-20  Detailed place           -20       -0.05     21.8         1.23      n/a    24,453 (54.0%)
   `cts-first`_       2026-12-20  Clock tree               -615      n/a       failed       n/a       n/a    n/a
   `cts-second`_      2026-12-20  Clock tree               -10.0     -0.28     5.6/5.0      n/a       n/a    25,417 (56.1%)
   `route-first`_     2026-12-20  Global route             +0.2      0.00      n/a          0         n/a    25,459 (56.2%)
   `route-second`_    2026-12-20  GDS                      -3.0      -0.01     -5.5/-12.6   0         0      25,300 (55.9%)
   `signoff-first`_   2026-12-20  Checks only              -3.0      -0.01     -5.5/-12.6   n/a       0      25,300 (55.9%)
   `repair-first`_    2026-12-20  Detailed route, stopped  n/a       n/a       n/a          n/a       n/a    n/a
   `signoff-second`_  2026-12-20  GDS and sign-off         -3.0      -0.01     -5.5/-12.6   0         0      25,300 (55.9%)
   `synth-names`_     2026-12-20  Synthesis                n/a       n/a       n/a          n/a       n/a    23,478 (Liberty)
   `route-third`_ 20  2026-12-20  GDS                      +18.4     0.00      +33.4/+2.5   0         0      n/a
   `route-third`_ 5   2026-12-20  GDS and sign-off         +18.5     0.00      +4.7/-6.5    0         0      25,260 (55.8%)
   `repair-second`_   2026-12-20  Detailed route, stopped  n/a       n/a       n/a          n/a       n/a    n/a
   `signoff-third`_   2026-12-20  GDS and sign-off         +14.4     0.00      +38.8/+3.4   0         0      25,588 (56.5%)
   `eco-first`_       2026-12-20  ECO, GDS and sign-off    +10.6     0.00      +31.7/+3.0   0         0      25,610 (56.6%)
   `hold-cells`_      2026-12-20  Global route             -52.0     n/a       n/a          0         n/a    n/a
   `signoff-fourth`_  2026-12-20  GDS and sign-off         +10.0     0.00      +17.9/+10.5  0         0      25,493 (56.3%)
   `signoff-fourth`_  2026-12-20  Checks only              +10.0     0.00      +17.9/+10.5  n/a       0      25,493 (56.3%)
   `signoff-fourth`_  2026-12-20  ECO repair, stopped      n/a       n/a       n/a          n/a       n/a    n/a
   `signoff-fourth`_  2026-12-20  ECO legalize, failed     n/a       n/a       n/a          n/a       n/a    n/a
   `signoff-fourth`_  2026-12-20  ECO route, stopped       n/a       n/a       n/a          n/a       6      n/a
   `signoff-fourth`_  2026-12-20  ECO, GDS and sign-off    +2.0      0.00      +19.2/+0.2   0         0      25,601 (56.5%)
   `eco-swap`_        2026-12-20  ECO swaps, sign-off      +2.0      0.00      +19.2/+0.2   n/a       30940  n/a
   `eco-swap`_        2026-12-21  ECO swaps, checks only   +2.0      0.00      +19.2/+0.2   n/a       0      n/a
   `eco-swap`_        2026-12-21  ECO route, stopped       n/a       n/a       n/a          n/a       5456   n/a
   `signoff-fifth`_   2026-12-21  GDS and sign-off         +10.0     0.00      +17.9/+10.5  0         0      25,493 (56.3%)
   `signoff-fifth`_   2026-12-21  ECO, changed nets, hold  n/a       n/a       -0.3 at FF   0         0      n/a
   `signoff-fifth`_   2026-12-21  ECO, GDS and sign-off    +2.0      0.00      +19.2/+0.2   0         0      25,601 (56.5%)
   `signoff-fifth`_   2026-12-21  Checks only, stopped     n/a       n/a       n/a          n/a       n/a    n/a
   `signoff-fifth`_   2026-12-21  Checks only              +10.0     0.00      +17.9/+10.5  n/a       0      25,493 (56.3%)
   `signoff-fifth`_   2026-12-21  Checks only              +2.0      0.00      +19.2/+0.2   n/a       0      25,601 (56.5%)
   `signoff-sixth`_   2026-12-21  GDS and sign-off         +10.0     0.00      +17.9/+10.5  0         0      25,493 (56.3%)
   `signoff-sixth`_   2026-12-21  ECO, GDS and sign-off    +2.0      0.00      +19.2/+0.2   0         0      25,601 (56.5%)
   `signoff-sixth`_   2026-12-21  Checks only              +10.0     0.00      +17.9/+10.5  n/a       0      25,493 (56.3%)
   `signoff-sixth`_   2026-12-21  Checks only              +2.0      0.00      +19.2/+0.2   n/a       0      25,601 (56.5%)
   `signoff-sixth`_   2026-12-21  ECO at 88899b3, no run   n/a       n/a       n/a          n/a       0      n/a
   `eco-hold-round`_  2026-12-21  ECO, two rounds, failed  -8.6      -0.01     +23.7/-1.2   0         0      25,601 (56.5%)
   `eco-held-wires`_  2026-12-21  GDS and sign-off         +10.0     0.00      +17.9/+10.5  0         0      25,493 (56.3%)
   `eco-held-wires`_  2026-12-21  ECO route, stopped       n/a       n/a       n/a          n/a       1,012  n/a
   `eco-held-wires`_  2026-12-21  Base route, clocks held  n/a       n/a       n/a          n/a       80     n/a
   `eco-held-wires`_  2026-12-21  Checks only, three SDCs  n/a       n/a       n/a          n/a       n/a    n/a
   `check-faults`_    2026-12-21  ECO at c4b938f, GDS      n/a       n/a       n/a          0         0      n/a
   `rtl-repair`_      2026-12-22  Bench only               n/a       n/a       n/a          n/a       n/a    n/a
   `signoff-7th`_     2026-12-22  GDS and sign-off         +18.4     0.00      +30.4/+11.3  0         0      25,587 (56.5%)
   `signoff-7th`_     2026-12-22  Checks only, failed      +18.4     0.00      +30.4/+11.3  n/a       0      25,587 (56.5%)
   `signoff-7th`_     2026-12-22  ECO swap check, failed   n/a       n/a       -4.2 at FF   0         0      n/a
   `signoff-8th`_     2026-12-22  GDS and sign-off         +18.4     0.00      +30.4/+11.3  0         0      25,587 (56.5%)
   `signoff-8th`_     2026-12-22  ECO swap check, failed   n/a       n/a       -4.8 at FF   0         0      n/a
   `signoff-8th`_     2026-12-22  ECO, sign-off failed     -1.4      -0.001    +6.2 at FF   0         0      n/a
   `signoff-8th`_     2026-12-22  ECO, GDS and sign-off    +6.6      0.00      +24.1/+6.2   0         0      25,706 (56.8%)
   `signoff-8th`_     2026-12-22  make eco again, same     +6.6      0.00      +24.1/+6.2   0         0      25,706 (56.8%)
   `signoff-8th`_     2026-12-22  Release bars, base       +18.4     0.00      +30.4/+11.3  n/a       0      25,587 (56.5%)
   `signoff-8th`_     2026-12-22  Release bars, ECO        +6.6      0.00      +24.1/+6.2   n/a       0      25,706 (56.8%)
   `rtl-repair-2`_    2026-12-23  Bench only               n/a       n/a       n/a          n/a       n/a    n/a
   `signoff-9th`_     2026-12-23  GDS, sign-off failed     +1.1      0.00      +44.3/+7.7   0         0      25,605 (56.6%)
   `signoff-9th`_     2026-12-23  ECO repair, stopped      n/a       n/a       n/a          n/a       n/a    n/a
   `signoff-9th`_     2026-12-23  GDS and sign-off         +8.7      0.00      +43.6/+9.6   0         0      25,608 (56.6%)
   `signoff-9th`_     2026-12-23  ECO, sign-off failed     +5.9      0.00      +36.4/+10.0  0         0      25,714 (56.8%)
   `signoff-9th`_     2026-12-23  Clock tree, stopped      n/a       n/a       n/a          n/a       n/a    n/a
   `signoff-9th`_     2026-12-23  GDS and sign-off         +13.8     0.00      +46.9/+8.9   0         0      25,607 (56.6%)
   `signoff-9th`_     2026-12-23  ECO repair, stopped      n/a       n/a       n/a          0         n/a    n/a
   `signoff-10th`_    2026-12-23  GDS and sign-off         +13.8     0.00      +46.9/+8.9   0         0      25,607 (56.6%)
   `signoff-10th`_    2026-12-23  ECO swap check, failed   n/a       n/a       -7.0 at FF   0         0      n/a
   `signoff-10th`_    2026-12-23  ECO, stopped for memory  n/a       n/a       n/a          n/a       n/a    n/a
   `signoff-10th`_    2026-12-23  Empty folder, stopped    n/a       n/a       n/a          n/a       n/a    n/a
   `signoff-10th`_    2026-12-23  ECO, sign-off failed     +7.8      0.00      +37.9/+9.9   0         0      25,712 (56.8%)
   `signoff-10th`_    2026-12-23  Both, GDS and sign-off   +7.8      0.00      +37.9/+9.9   0         0      25,712 (56.8%)
   `signoff-10th`_    2026-12-23  Release bars, base       +13.8     0.00      +46.9/+8.9   n/a       0      25,607 (56.6%)
   `signoff-10th`_    2026-12-23  Release bars, ECO        +7.8      0.00      +37.9/+9.9   n/a       0      25,712 (56.8%)
   =================  ==========  =======================  ========  ========  ===========  ========  =====  ================

.. _synth-lanes2: synth-lanes2.rst
.. _place-first: place-first.rst
.. _l-outline: l-outline.rst
.. _check-faults: check-faults.rst
.. _place-second: place-second.rst
.. _place-third: place-third.rst
.. _cts-first: cts-first.rst
.. _cts-second: cts-second.rst
.. _route-first: route-first.rst
.. _route-second: route-second.rst
.. _signoff-first: signoff-first.rst
.. _repair-first: route-repair-first.rst
.. _signoff-second: signoff-second.rst
.. _synth-names: synth-names.rst
.. _route-third: route-third.rst
.. _repair-second: route-repair-second.rst
.. _signoff-third: signoff-third.rst
.. _eco-first: eco-first.rst
.. _hold-cells: hold-cells.rst
.. _signoff-fourth: signoff-fourth.rst
.. _eco-swap: eco-swap.rst
.. _signoff-fifth: signoff-fifth.rst
.. _signoff-sixth: signoff-sixth.rst
.. _eco-hold-round: eco-hold-round.rst
.. _eco-held-wires: eco-held-wires.rst
.. _rtl-repair: rtl-repair.rst
.. _signoff-7th: signoff-seventh.rst
.. _signoff-8th: signoff-eighth.rst
.. _rtl-repair-2: rtl-repair-holding.rst
.. _signoff-9th: signoff-ninth.rst
.. _signoff-10th: signoff-tenth.rst

The rows of ``signoff-8th`` are, in order: the base's sign-off in ``make
signoff`` at ac83e7f and f1fd319; the ECO at ac83e7f that stopped in its
swap check; the ECO at f1fd319 that failed sign-off on setup; the ECO of
cd01297's swap step, signed off; the whole ``make eco`` at 041ce3e that
gave the same database; and the ``--release`` runs of both revisions at
ff45241.

The four rows of ``signoff-fourth`` after the base's are the base's
``--record`` and ``--release`` runs on the same databases, and the three ECO
attempts that stopped: at c00982c after its repair moved 5 cells of the
start, at d6535f1 in legalization, and at 402035c in a detailed route that
stayed at 6 to 15 violations. The last row is the ECO of 2b42624.

The rows of ``eco-swap`` are the threshold swaps on the routed ECO of
2b42624: the first, whose database was written after an extraction,
failed sign-off's routing, DRC and LVS checks (DRC gives sign-off's count
of rule markers); the second passed those checks and ``electrical``,
``slack`` and ``frozen``, run with ``--only``. The third is the trial
route of the changed nets alone, stopped by hand in its second pass (DRC
gives the router's count there). The rows of ``signoff-fifth`` are
release 1.0: the base from a fresh clone of 126ecbb, its ECO that routed
the changed nets alone and failed the swap step's hold check, the ECO of
f3daca5 on the same base, a base ``--release`` run stopped by hand for
memory, and the ``--release`` runs of the base and of the ECO (the ECO's
``--record`` run gave the same figures).

The rows of ``signoff-sixth`` are release 1.0 again, from one ``make
signoff`` at 84843ee in an empty build folder, the ``--release`` runs of
the base and of the ECO on its databases, and ``make eco`` with the
defaults at 88899b3's ECO inputs, whose database is byte for byte release
1.0's (no sign-off run was made on it). The row of
``eco-hold-round`` is the ECO with the changed nets routed alone and a
second hold round, whose sign-off failed ``slack`` and ``electrical``.
The rows of ``eco-held-wires`` are the base rebuilt at 29e073b on an empty
build folder, with its sign-off, and the first ECO that holds the clock
nets' wires, whose route did not converge and was stopped, and a route
of the base with nothing changed and the clock nets held, and the three
runs of sign-off's ``electrical`` check alone on the base with the ECO's
transition limit given three ways. The last
``check-faults`` row is release 1.0's ECO rebuilt at c4b938f, on which the
clock-wire check of ``make eco-rerouted-nets`` was seen to fail; it had no
sign-off run.

The rows of ``signoff-9th`` are, in order: the base of c9a0675 from an
empty build folder, whose sign-off in ``make signoff`` at eade743 failed
``clocks``; its ECO in the same run, stopped in the repair step on an
output port endpoint; the base laid out again from the clock tree at
76c6f1a and signed off in ``make signoff`` at ed8d538; the ECO of that
base, whose sign-off failed ``electrical``; the clock tree of f131541,
stopped after its stage on a misread log; and the base of 41e8d10, laid
out again from the clock tree and signed off by ``signoff run`` alone;
and its ECO, stopped by hand after the global-route pass of its repair, so
that the work could land between runs.

The rows of ``signoff-10th`` are, in order: the base laid out again from
the clock tree in ``make signoff`` at 081b3b8, with its sign-off; the ECO
of that run, stopped by its swap check; the ECO on a copy at 7 threads,
stopped for memory; the run from an empty folder in a second clone,
stopped in its routing stage; the ECO at dc3450f, whose sign-off failed
only on a stale pending row; and ``make signoff`` at ecf283d, which signed
off both revisions (the figures are the ECO's; the base's are those of the
first row); and the ``--release`` runs of both at 5a028b8.

``signoff.csv`` holds the main figures of the last recorded whole sign-off
run, written by ``signoff run signoff/medellin_ge.toml --record``, which
the ``record`` check holds later runs to within 2%. Its ``medellin_ge``
rows were written by a run with ``--record`` on the clean build of c00982c
(``signoff-fourth``), and its ``medellin_ge_eco`` rows by the ECO's sign-off run with ``--record`` in the same record.
A ``--record`` run on the ECO of release 1.0 (``signoff-fifth``) ended
``SIGNOFF PASS medellin_ge_eco: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record`` and wrote the same rows again: the file
did not change.
