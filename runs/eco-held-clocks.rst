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
compared with it.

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
