Second routing
==============

This run took the balanced clock tree of :doc:`cts-second` through global
and detailed routing, fill, the final views and the GDS, with the settings
of :doc:`route-first`. The clock tree was rebuilt first by ``make cts``
from the committed files and matched the earlier run exactly. Every stage
ran on 8 threads.

Routing
-------

Global routing repeated the first run's figures: no overflow, 538,968 um
of wire, 76 slew misses fixed with 113 buffers and setup at +0.2 ps after
repair. The step took 16 minutes. Detailed routing then converged in seven
passes and 74 minutes, with a peak of 23.3 GB::

   [INFO DRT-0199]   Number of violations = 14497.
   [INFO DRT-0199]   Number of violations = 1874.
   [INFO DRT-0199]   Number of violations = 1321.
   [INFO DRT-0199]   Number of violations = 40.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

Final step
----------

The stock final report deletes every obstruction before it writes the DEF,
and stopped on the first of those that the database reserves for the L's
notch::

   [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).
   Error: final_report.tcl, 16 ODB-1111

The final step's hook (``flow/final.tcl``) now leaves those obstructions
alone. With it the step wrote the database, the DEF, the netlist and the
SPEF in 4 minutes, and the GDS in 11 seconds. The hook changes the final
stage's inputs only, so this run's final step was started by hand on the
routed database. The synthesis stamp had been renewed by a bench setting
in ``design.json`` meanwhile, which would have restarted the whole flow,
so synthesis now hashes only the RTL files that ``design.json`` lists.

Results
-------

Timing below is from ``make flow-margin-timing`` on the flow's SPEF, one
corner a session. It agrees with the whole sign-off run of
:doc:`signoff-first` on this database to 0.1 ps.

.. table:: Routed block

   ==================================  =========================  =========================
   Figure                              Sign-off margins           ECO margins (R10)
   ==================================  =========================  =========================
   Setup, SS                           -3.0 ps on 2 endpoints     -3.0 ps on 2 endpoints
   Hold, SS                            -5.5 ps on 6 endpoints     -10.5 ps on 16 endpoints
   Hold, FF                            -12.6 ps on 82 endpoints   -17.6 ps on 256 endpoints
   Pins over the transition limit, SS  44 (160 ps)                366 (125 ps)
   Pins over the transition limit, FF  20 (160 ps)                65 (125 ps)
   ==================================  =========================  =========================

The ECO margins are 10 ps of hold uncertainty and a 125 ps transition
limit. The 4,515 hold buffers take 329.2 um2 of the 6,531.0 um2 of cell
area (5.0%), so the ECO's ceiling of 10% leaves room for about 4,400 more. The worst
hold endpoints at FF are scan inputs of the AXI domain's registers and of
lane 1's operand and result registers, whose scan path comes from a nearby
register. The transition misses sit on a few long data nets in the south
leg and on the scan enable of lane 0's clip and pack registers::

   _42331_/B                             160.0  240.0  -80.0 (VIOLATED)
   gen_lane[0].u_clip_pack.gen_word[3].gen_data.gen_part[0].stored_value[0][12]$_DFFE_PP_/SE  160.0  173.4  -13.4 (VIOLATED)

Both setup misses are the record fields from the sequencer to lane 1's clip
and pack registers (``u_sequencer.stage_record[6][11]`` to
``gen_lane[1].u_clip_pack.record_data[165]``), the path that missed by
20 ps at placement.

The routed block has 51,598 cells, 453,608 um of signal wire and 526,185
vias, and its layout picture is ``route-second.png``.

Not checked here: the drop and power, which the sign-off run gives.
