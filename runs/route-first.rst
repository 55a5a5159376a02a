First routing
=============

This run took the balanced clock tree of :doc:`cts-second` through
global and detailed routing, fill cells and the final views, with the
platform's routing settings: M2 to M7 for signals, an adjustment of 0.25
on every layer, and M8 and M9 left to the supply.

Global routing
--------------

Global routing ended without overflow on any layer, and the busiest layer,
M3, uses 30% of its tracks::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              713411        176528           24.74%             0 /  0 /  0
   M3              916766        275840           30.09%             0 /  0 /  0
   M4              702176         96283           13.71%             0 /  0 /  0
   M5              853175        121884           14.29%             0 /  0 /  0
   M6              736959         85603           11.62%             0 /  0 /  0
   M7              744620         26527            3.56%             0 /  0 /  0
   Total          4667107        782665           16.77%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 538968 um

With the global route's parasitics, ``repair_design`` fixed 76 slew
misses with 113 buffers, and setup repair started at -48.9 ps on 428
endpoints and ended at +0.2 ps. Hold repair stopped at -108.8 ps, on the
AXI domain's inputs at the fast corner, which are the false misses that
:doc:`cts-second` describes. The step took 15 minutes, of which 4 went
to pin access and 8 to the repair.

Detailed routing
----------------

Detailed routing ran on 8 threads with the flow's default of 64
iterations at most. Pin access took 4 minutes, and the first pass 24
minutes and 19.5 GB, after which the router reported::

   [INFO DRT-0199]   Number of violations = 14497.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   1240     44    303      5     99     11     51      4     37      0     12
   eolKeepOut           0   4752      0    616      0    276      0     48      0     12      0      0
   Total wire length = 454782 um.
   Total number of vias = 532389.

The second pass took 27 minutes and left 1,874 violations. The run was
ended during the third pass, at 1,381 violations with 90% of that pass
done, because the working session closed. The router was converging, so
the next run starts detailed routing again from the global route's
database (``5_1_grt.odb``).

Final views
-----------

Fill cells, the final report with extraction and the GDS were not reached.
Not checked therefore: the router's final violation count, timing with
extracted parasitics at both corners, the GDS with its vias and pins, and
sign-off's timing and layout groups.

.. table:: Routing, by stage

   ==================================  ==============  ==============
   Figure                              Global route    Final views
   ==================================  ==============  ==============
   Overflow                            0               not reached
   Wire length (um)                    538,968         not reached
   Setup WNS, SS, repair's own (ps)    +0.2            not reached
   Hold worst, FF, both corners (ps)   -108.8          not reached
   Cells (without taps)                51,615          not reached
   Hold buffers                        4,515           not reached
   Design area (um2)                   25,459 (56.2%)  not reached
   ==================================  ==============  ==============

The hold figure is that of the repair, with both corners in one session,
so that it holds the false fast-corner misses. The 4,515 hold buffers
(BUFx2, 0.073 um2 each) take about 330 um2, 5% of the cell area without
the macros.

The layout picture of the routed block (``make flow-route-picture``,
written as ``route.png`` here) waits for the final views.
