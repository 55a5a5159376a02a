Production-stepping ECO
=======================

``make eco`` ran the production stepping's timing ECO on the final database
of the base's clean build (``signoff-third.rst``), in the flow variant
``eco``, with the repair of ``flow/route_repair.tcl`` and the SDCs of both
modes plus ``eco/margins.sdc`` (10 ps of hold uncertainty, 125 ps transition
limit). Every step ran on 8 threads.

Margins on the base
-------------------

The listing sessions, one a corner on the flow's own extraction of the
base, found 8 hold endpoints under 3 ps at FF with the ECO's 10 ps of
uncertainty, and none at SS. On the build of e868c69 the same margins had
failed 256 endpoints at FF (``route-second.rst``); the base's 22 ps hold
margin at global route now covers most of the ECO's uncertainty.

Trial on the 5 ps base
----------------------

Before the base's clean build, the stage was tried on the final database
of 095c6ee (``route-third.rst``), with the detailed route held under a
12 GB cap so that it stopped early. The listing found 495 hold endpoints
under 3 ps at FF and 6 at SS. The repair first stopped in
``repair_design``, on the flops that it had marked ``dont_touch``::

   [ERROR RSZ-3006] Failed to insert buffer before loads for net net15232

With flop sizes barred instead, it added 752 cells and resized 20, and
legalization moved 6 cells of the start::

   repair: 752 cells added, 20 resized, 0 removed, of 56389
   repair: 6 cells of the start moved

A resize that no longer fits in its place is therefore undone before
legalization. The detailed route then ran out of its memory cap, as
intended.

First run
---------

The first run started at 841cbb6's parent. Its repair session did not apply
the flow's barred cells, so ``repair_design`` buffered long nets with
HB1xp67 delay cells, and the flow's extraction after the detailed route
showed 250 pins over 125 ps, up to 310 ps::

   _62412_/C                             125.0  310.2 -185.2 (VIOLATED)
   wire29371/Y                           125.0  309.2 -184.2 (VIOLATED)

The run was stopped in its final step, before sign-off. The session now
applies ``DONT_USE_CELLS`` (841cbb6), and the second run started from the
same base.

Second run
----------

The repair added 263 cells (8 hold buffers and the slew buffers of
``repair_design``) and resized 12 of the 60,792 instances of the start,
0.45%, after undoing 5 resizes that no longer fitted in place. No cell of
the start moved. The wires of the 197 nets whose pins changed were cleared,
and then every other signal wire, since the router cannot route the changed
nets alone (``route-repair-second.rst``); so all 58,254 signal nets are
rerouted, against the ECO's aim of rerouting only the changed ones::

   repair: 263 cells added and 12 resized, of 60792 in the start
   repair: 0 cells of the start moved
   repair: every signal wire cleared, 58254 in all

The detailed route of the whole block converged to no violation in 51
minutes, beside the base's sign-off runs, and ``make eco`` took 60 minutes
in all. The flow's own extraction after it showed four pins over 125 ps,
two of them on the base's clock tree.

The ECO's sign-off run (``signoff/medellin_ge_eco.toml``, with ``--record``)
passed ``slack`` (42 of 42 items, 10 ps of hold uncertainty), ``frozen``
(7 of 7: ports, logic, clock tree, pins, pin order, outline and placement),
``lvs``, ``equiv`` and ``crossings``, and left ``electrical`` open::

   OPEN  electrical   7 of 13 items passed, 136 s
        fail slew/func/SS: 4 pins over; worst clkbuf_leaf_3_clk/A 0.1355 ns (at most 0.125), ...
        fail slew/func/TT: 2 pins over; worst clkbuf_leaf_3_clk/A 0.1336 ns (at most 0.125), ...
        fail slew/func/FF: 2 pins over; worst clkbuf_leaf_3_clk/A 0.1347 ns (at most 0.125), ...

The two data pins over the limit at SS, ``place17469/A`` (127.8 ps) and
``place17470/Y`` (125.4 ps), met the repair's 112.5 ps target on the
extraction before the full detailed route. The two clock-tree pins, inputs
of ``clkbuf_leaf_3_clk`` and ``clkbuf_leaf_2_clk``, belong to the frozen
base tree (135.5 and 130.5 ps at SS), whose split at 100 ps estimated did
not take their net. A first attempt with a frozen exception for the fill
cells failed, since the check does not count fill; it was removed. Every
other check passed, and the run recorded the ECO's figures in
``signoff.csv``::

   PASS  slack        42 of 42 items passed, 140 s
   PASS  frozen       7 of 7 items passed, 189 s
   PASS  gatesim      24 of 24 items passed, 1285 s
   PASS  rtl          7 of 7 items passed, 1400 s
   SIGNOFF OPEN medellin_ge_eco (not signed off): 28 passed; open: electrical;
     not applicable: antenna, rebuilt, levels, faults, record

Setup is +10.6 / +172.8 / +260.5 ps at SS / TT / FF, 3.8 ps less than the
base's at SS, and hold with 10 ps of uncertainty +31.7 / +16.6 / +3.0 ps,
in both modes. The worst region's drop is 2.94% (VSS, southwest), as in the
base, and the power 113.7 mW.

The project's checks on the ECO's final database (``make eco-checks``, and
the four-state, scan and physical checks)::

   eco change: 275 of 55334 base instances added or resized (0.50%), limit 4%
   eco hold: 8010 hold buffers, 8002 of the base's and 8 of the ECO's
   eco hold: 584.3 um2 of 6840.8 um2 cell area (8.54%), limit under 10%
   eco frozen: 0 of 6035 frozen cells and 0 of 443 clock nets changed, limit 0
   physical: 55580 placed cells and 17 macros, +11.2% from 50000
   FAIL 55580 cells are +11.2% from 50000, outside +/-10%

The four-state check saw no unknown output, the scan shift passed on all
eight chains, and SLVT is 0%. ``make views`` wrote and read back the views
of both revisions, each in its own folder.

.. table:: Before and after the ECO

   ===================================  ===============  ===============
   Figure                               Base             ECO
   ===================================  ===============  ===============
   Placed cells                         55,317           55,580
   Hold buffers (share of cell area)    8,002 (8.56%)    8,010 (8.54%)
   Cell area (um2)                      6,819.4          6,840.8
   Worst hold at FF (ps)                +3.4 (5 ps)      +3.0 (10 ps)
   Worst setup at SS (ps)               +14.4            +10.6
   Pins over the limit                  0 (160 ps)       4 at SS (125 ps)
   ===================================  ===============  ===============

The routed picture is ``eco-first.png``, and the ECO's worst setup path
(SS, from the input port ``out_ready``) and worst hold path (FF) are in
``eco-first-setup.txt`` and ``eco-first-hold.txt``.

Not checked here: a routed repair that reroutes only the changed nets,
which the router could not do (``route-repair-second.rst``).
