Lane count
==========

The plan sets ``LANES`` after the first synthesis, to whichever value from 1
to 3 comes nearest 50,000 placed cells. The RTL was synthesized at all three
values with the same flow settings (``make synth FLOW_LANES=N
FLOW_VARIANT=lanesN``, 2026-12-20), and placed at two lanes.

.. table:: Cells by lane count

   =====  ===========  ============  =====  ===========  =========================
   LANES  Synthesized  Area with     Flops  Macros       Placed cells
                       macros (um2)
   =====  ===========  ============  =====  ===========  =========================
   1      28,123       15,682        3,537  13            about 30,600 (estimate)
   2      42,451       23,466        5,285  17            46,253 (``place-third``)
   3      56,385       31,946        7,028  24            about 61,400 (estimate)
   =====  ===========  ============  =====  ===========  =========================

Placement added 9.0% to the synthesized count at two lanes (scan, port
buffers and slew repair), before the clock tree and timing repair. The
estimates for one and three lanes apply the same ratio. Two lanes land
about 3,700 cells under 50,000 and three lanes about 11,400 over, so
``LANES`` stays 2, the value that the memory plan assumes. At three lanes
each register-file copy would need two macros and the design 24 macros, so
that value would also have reopened the floorplan.
