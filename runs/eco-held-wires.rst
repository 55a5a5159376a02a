ECO with the clock nets' wires held
===================================

Release 1.0's ECO clears every wire of the routed base and routes the
block again, and gives two clock nets double spacing, so it keeps the
clock tree's cells and nets but not its wires (design review R38). This
run is the third attempt at routing only the changed nets, with every
clock net held to the base's wires through the detailed route.

The change (29e073b)
--------------------

``flow/route_repair.tcl`` makes each clock net a special net for the
detailed route, with its drawn segments, vias and patches copied as
special wires, detaches its own wire, and attaches that wire and the
net's guides again after the route. The ECO's clock-net spacing is gone.
The listing sessions list setup endpoints beside hold endpoints, and the
second round on the routed repair runs by default (``ECO_HOLD_ROUND = 1``)
when either list has an endpoint. A second repair pass judges the changed
nets on global-route parasitics, with the start's extraction kept for the
unchanged nets, before the detailed route.

The way to hold the wires was found on ORFS's ``gcd`` design for ASAP7,
routed on 4 threads, with a script that cleared every seventh data wire
and routed again. It is not kept in the repository. Routed as they are,
the clock nets moved::

   exp: 30 nets differ, 2 clock nets

Made special with their shapes copied, the route crashed while it wrote
the pins' access points::

   #0  0x0000555558536bb4 in odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) ()
   #1  0x0000555557ee89f4 in drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) ()

With ``-no_pin_access`` alone the router stopped on the first resized
cell (an assertion on ``frPinAccess``). With ``pin_access`` run before the
nets are made special and ``-no_pin_access`` on the route, 105 resized
cells and 60 cleared nets routed clean, and no clock net changed::

   exp: 220 nets differ, 0 clock nets

A second route of that database, with nothing held, began at no
violation. On the same design the new repair, run through ORFS with the
ECO's steps, routed both rounds clean with no clock net changed. Its
second round first stopped in the pass on global-route parasitics, since
the routes loaded from the first round's guides missed a pin of a net
whose pins that round had swapped::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place104/Y' and net 'net104' at grid (2565, 5415): found route to 2 pins, expected 3

So the second round runs without that pass (``REPAIR_GRT_PASS=0``).

The base
--------

The machine's build folder was empty, so ``make final`` rebuilt the base
at 29e073b, whose base inputs are those of release 1.0, on 8 threads from
15:43 to 17:48. Its detailed route peaked at 22.0 GB. ``signoff run
signoff/medellin_ge.toml`` on it ended::

   SIGNOFF PASS medellin_ge: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ``record`` check, which holds 16 figures to ``signoff.csv`` within 2%,
passed. The base's ``6_final.odb`` has the SHA-256 sum
``9da8ef2115491bd137791763e9facfc89147d103c2f010696d33ca073594560b``.
Release 1.0's database is not on this machine, so that sum was not
compared with it. The routed picture that the final step drew
(``final_routing.webp.png``) is byte for byte ``signoff-fourth.png``, and
sign-off's worst setup path at SS and worst hold path at FF in the
functional mode equal ``signoff-fourth-setup.txt`` and
``signoff-fourth-hold.txt`` line for line, so no new picture or path
excerpt was committed. The ECO rebuilt at c4b938f (``check-faults.rst``)
drew a picture byte for byte ``signoff-fourth-eco.png``.

The first round
---------------

``make eco`` at 29e073b started at 17:48 on 8 threads. The listing on the
start found no hold endpoint under 3 ps and no setup endpoint under 0 ps
at either corner (worst setup +1.6 ps at SS, worst hold +5.5 ps at FF, in
the listing sessions' own timing). The first pass repaired transitions
as release 1.0's ECO did, and the pass on global-route parasitics added to
it::

   repair: 1979 changed nets, 763 wires cleared
   repair: worst transition on the changed nets at global route: 107.7 ps at wire26806/A
   [INFO RSZ-0038] Inserted 152 buffers in 80 nets.
   repair: worst transition on the changed nets after the second pass: 98.4 ps at _66806_/A1
   repair: 1371 cells added, 145 resized, 0 removed, of 57574 in the start
   repair: 447 clock nets held, 39197 special shapes

That is 1,516 of the base's 52,116 instances (2.9%, limit 4%), against
1,343 in release 1.0. The route of the 2,216 changed nets began at 11,064
violations after its first pass (18.7 minutes) and 981 after its second,
and stopped in its third pass, 43 minutes in, on a pin of an unchanged
net::

   [ERROR DRT-1231] Pin gen_lane\[1\].u_lane.u_fma.x3_special_sign$_DFF_P_/SE does not have access point
   repair: the route of the changed nets stopped: DRT-1231
   repair: every data wire cleared, 53345 more, and the data nets routed again

The repair then cleared every data wire and routed the data nets again,
around the held clock wires: 18,139 violations after the first pass (27
minutes) and 2,567 after the second.

The clock tree against the data-net limit
-----------------------------------------

With every clock wire held, the ECO's clock tree is the base's, so its
pins keep the base's transitions: ``clkbuf_leaf_48`` of lane 1's clock net
reads 127.5 ps at SS, within the base's 160 ps but over the production
stepping's 125 ps, which the specification sets on data nets only.
Sign-off's ``electrical`` check was run alone on the base's database with
the ECO's constraints in three forms: the limit on the design as
``eco/margins.sdc`` gives it, ``set_max_transition -data_path 125
[all_clocks]``, and ``set_max_transition -data_path 125
[current_design]``. The configurations were copies of
``signoff/medellin_ge_eco.toml`` that differed only in the database and
that line, kept outside the repository. All three held the tree's pin to
the limit, with the same lines in ``timing/func/*/max_slew.rpt``::

   clkbuf_leaf_48_gen_lane[1].u_lane.lane_clk/A    0.125000    0.127466   -0.002466 (VIOLATED)
   clkbuf_leaf_48_gen_lane[1].u_lane.lane_clk/A    0.125000    0.123827    0.001173 (MET)
   clkbuf_leaf_48_gen_lane[1].u_lane.lane_clk/A    0.125000    0.125612   -0.000612 (VIOLATED)

(SS, TT and FF), and each ended::

   fail slew/func/FF: 1 pins over; worst clkbuf_leaf_48_gen_lane[1].u_lane.lane_clk/A 0.1256 ns (at most 0.125)
   SIGNOFF FAIL eco_dp_clocks (not signed off): 0 passed; failed: electrical; not run: ...

(the SS items also list the base's 134 data pins over 125 ps, which the
ECO repairs). So sign-off cannot give the frozen tree's pins a limit other
than the data nets', and an ECO that keeps the base's clock wires fails
its ``electrical`` check on this pin alone. ``make eco-data-slew`` holds
the data pins to 125 ps and the clock pins to the base's 160 ps in its
place.

The route did not converge
--------------------------

The route of every data net around the held clock wires fell to 1,060
violations after its fourth pass and then stood at 1,012 from the fifth to
the tenth, about 2.5 minutes a pass at 22 GB. It was stopped by hand at
20:35, 2 hours 47 minutes after the ECO began, so the ECO reached no
database and has no sign-off run. The changed nets' route had stood at 981
after its second pass.

To find the cause, the base's final database was routed again with
nothing changed, the fill and decap cells taken out, pin access found,
the clock nets held as the repair holds them and ``-droute_end_iter 1``,
in a script kept outside the repository. Its first pass ended at::

   [INFO DRT-0199]   Number of violations = 80.
   Viol/Layer          M1     M2
   Metal Spacing       24     56

and its second pass ended at 80 again. The base routed clean with the
same wires, so these 80 come from holding the clock nets, and the router
did not clear them. Its report gives 76 of them between a held clock
shape and a supply rail, and 4 between a held clock shape and a data
net, all a few tens of nanometres long, for example::

   violation type: Metal Spacing
   	srcs: net:VSS net:clknet_0_clk
   	bbox = (80.2620, 161.4690) - (80.2980, 161.4870) on Layer M1

At that place the copy matches the drawn wire. The clock tree's buffer
``clkbuf_1_1_0_clk`` sits on the VSS rail's row, and its net comes down
from M3 to the buffer's input through a VIA23, a 23 nm M2 piece and a
VIA12 at (80.289, 161.505). The M1 marker lies between the rail (top edge
at y = 161.469) and the buffer's own input pin, inside the cell, and the
M2 marker between the M2 rail and the short M2 piece, 27 nm above it.
Both are the base's geometry, which sign-off's DRC passed. Once the net
is special, the router checks its pins against the rails as it does not
for a regular net, and it checks each special rectangle alone, where the
regular wire's M2 piece and via enclosures form one shape. Only this
place was read shape by shape. A second script placed every marker
against the cells that have a clock pin: all 80 lie over one, 71 of them
over the tree's BUFx24 buffers, 4 over scan flops, 3 over clock gates and
2 over clock inverters.
This was the third attempt at routing only the changed nets, and it
missed for a new cause.

Result
------

The third attempt at routing only the changed nets missed, for a new
cause: the router does not keep the held clock wires clear of its own
spacing rules, so neither the changed nets' route nor a route of every
data net around them converged. The flow's ECO is therefore release
1.0's again (``flow/route_repair.tcl`` and ``flow/flow.mk`` as at af9b9aa),
which redraws every clock wire. The held-wire repair stays in the history
at 395244a, with the clearing of nets whose pins have no access point and
the route again after DRT-1231 that followed the first round's stop,
neither of which has run on the block.

The next step is to read more of the 80 places shape by shape. If they
are of the same kind, they are the base's own geometry, and the route
could be bounded in passes and accepted when every violation left is one
that the held base shows, with sign-off's DRC as the judge. Until then the
specification's frozen clock tree with its wires, and routing only the
changed nets, stay open.

.. table:: Release 1.0's ECO against this attempt

   ===========================================  ===================  ===================
   Figure                                       Release 1.0          This attempt
   ===========================================  ===================  ===================
   Clock nets changed                           447 redrawn          0 (held)
   Clock-net spacing rules                      2 nets               none
   Instances added / resized                    1,216 / 127          1,371 / 145
   Share of the base's instances                2.58%                2.9%
   Nets cleared before the route                every wire           2,216 changed nets,
                                                                     then every data wire
   Detailed route                               clean, 46.8 min      1,012 violations after
                                                                     10 passes, stopped
   Sign-off                                     PASS, 30 passed      not reached
   ===========================================  ===================  ===================
