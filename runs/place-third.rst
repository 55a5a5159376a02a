Third placement at 800 MHz
==========================

This run takes the RTL that keeps the three write-mask registers of each
lane apart in synthesis (42,451 cells), and two flow changes: each scan
chain is turned to end nearer its scan output, and ``repair_design`` works
to 80% of the transition limit (``SLEW_MARGIN = 20``). The outline is
unchanged at 245.70 um (52.8%). Timing is read with ``make flow-timing`` as
in :doc:`place-second`::

   tns max -51.14
   wns max -20.18
   worst slack min 21.84
   timing: 1 groups of failing endpoints
   timing:    -20.2 ps      6 endpoints  u_sequencer -> gen_lane[0].u_clip_pack

The write-mask path now meets timing, and no pin breaks the transition or
capacitance limit. The six failing endpoints run from the sequencer's
record fields (``u_sequencer.stage_record``) in the northwest quarter to the
clip and pack registers of lane 0 in the southeast, the path that missed by
3.8 ps for lane 1 in the run before. It is within the target of 5% of the
period (-62 ps), and is the next path to shorten in the sequencer, for
example by a register stage on the record fields nearer the lanes.

The design has 46,253 placed cells (5,285 flops, 6,807 buffers), 5,458 taps
and 17 macros, 24,711 um2 without the taps, 54.6% of the L. The global
placer's congestion estimate ended at 1.23. The floorplan check and the
check after global placement pass, with chains of 660 and 661 flops.

.. table:: Second and third placement

   ================================  ==================  ==================
   Figure                            Second              Third
   ================================  ==================  ==================
   Synthesized cells                 42,271              42,451
   WNS, slow corner (ps)             -181                -20
   TNS (ns)                          -2.00               -0.05
   Failing endpoints                 23                  6
   Hold slack, slow corner (ps)      15.8                21.8
   Pins over the transition limit    11                  0
   Placed cells                      45,693              46,253
   ================================  ==================  ==================

The layout is in ``place-third.png``, drawn by ``scripts/layout_picture.py``
through ``make flow-picture``. Macros are orange, flops dark blue, other
cells light blue and pins red.

Not checked: timing with a clock tree, at the fast corner and in scan
shift, routing, and the drop with the bump map as sources. The clock tree
that followed is recorded in :doc:`cts-first`.
