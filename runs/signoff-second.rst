Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone of commit e868c69, the commit that
froze the RTL, with an empty build folder and 8 threads. Later commits that
touch no flow input (the sign-off configuration, the shift SDC, the pending
list, ``runs/signoff.csv`` and the project checks) were pulled into the
clone before the sign-off step began, at commit 00da5bb.

The flow rebuilt every stage from synthesis to GDS in 2 hours 8 minutes,
while other runs shared the machine. Synthesis, placement, the clock tree
and the detailed route gave databases identical to those of
:doc:`route-second` (the same SHA-1 in the flow's logs, for example
``5_2_route 795681f253dcdbbd4fee``), so every figure of that record holds
for this build.

.. table:: Stages of the clean build

   ====================  ==========
   Stage                 Minutes
   ====================  ==========
   Synthesis             3
   Floorplan and grid    1
   Global placement      9
   Repair and detail     2
   Clock tree            9
   Global route          18
   Detailed route        80
   Fill, final, GDS      6
   ====================  ==========

The whole sign-off run then took 30 minutes and ended::

   SIGNOFF OPEN medellin_ge (not signed off): 26 passed; open: rtl, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every failing item stands in ``signoff/pending``. The ``structure`` check
passes with the byte-offset address bits listed, the shift mode's hold
misses are now those of the functional mode, and ``record`` finds every
main figure within 2% of ``runs/signoff.csv``.

The project's own checks then passed on the final database: the four-state
reset check (7,332 cycles, no unknown output), the scan shift through all
eight chains (79,215 flop states, no mismatch), size, SLVT share and
utilization (51,598 cells, no SLVT cell, 52.8% at the start and 55.9%
routed), the clock report on the extracted parasitics (``clk`` at 384.5 to
491.4 ps, macros 66.3 ps ahead of the registers' mean) and the drop of each
region (20.5 mV at most, on VSS in the southwest quarter). The make file of
e868c69 did not yet end with the hand-off views, so ``make views`` ran in
the same clone after it.
It wrote and read back every view in 1 minute 49 seconds: the abstract,
Liberty for SS and FF, both netlists and SPEF for SS and FF passed their
checks.
