Hold repair with delay cells, and the clock split of two-load nets
==================================================================

The clean build of d4c7b53 (:doc:`signoff-third`) ended with 55,317
placed cells, 10.6% over the specification's 50,000 where the project
check allows 10%. 8,002 of them were hold buffers, all BUFx2 but six, from
the repair with a 22 ps hold margin at the clock tree and global route.
Its ECO (:doc:`eco-first`) also had two pins of the base's clock tree over
the production stepping's 125 ps. This trial ran the clock tree and global
route again on that build's placed database (the stages before the clock
tree have the same inputs, so their results were reused), with the changes
of c00982c less its last hold pass, which was added after the trial's
global route.

Causes
------

* Hold cells. The platform's ``DONT_USE_CELLS`` pattern ``*xp*`` also bars
  the kit's delay cells ``HB1xp67`` to ``HB4xp67``. At FF, with a small
  load, ``HB4xp67`` delays about 35 ps, ``BUFx2`` about 14 ps, for 0.102
  against 0.073 um2 (the kit's Liberty, INVBUF library, RVT). The 8,002
  hold buffers formed chains whose last buffer drove 3,312 scan inputs,
  457 flop data inputs and 1,475 other pins (5,244 in all); one delay cell does the
  work of two or three buffers.
* Clock slew. ``clknet_1_0_0_clk`` is a trunk net from ``clkbuf_1_0_0_clk``
  at (113.8, 120.4) um to two leaf buffers at (182.4, 59.4) and (197.4,
  84.5) um, and a delay buffer beside its driver. It came out at 110.1 ps
  with placement estimates and 136.7 ps routed at SS. The split at the
  clock tree step took only nets of four loads and more, so it was left.

Changes
-------

* ``flow/hold_cells.tcl`` wraps the flow's timing repair, at the clock
  tree step and at global route: setup with the delay cells barred, then
  hold with them freed. The repair picked ``HB4xp67``.
* ``split_slow_clock_nets`` takes nets of two loads and more, puts each
  new buffer at the mean of its loads and the driver, and runs once more
  after balancing.

Figures
-------

.. table:: Clean build of d4c7b53 against the trial, same placed database

   ==================================================  ==================  ==================
   Figure                                              d4c7b53             Trial
   ==================================================  ==================  ==================
   Hold cells after the clock tree step                7,200 (BUFx2)       4,296 (4,277 HB4xp67)
   Hold cells after global route                       8,002               4,693 (4,668 HB4xp67)
   Instances after global route, physical cells too    60,792              57,518
   Clock nets split                                    3                   6, clknet_1_0_0_clk among them
   Registers' clock arrival spread, placement RC, SS   67.4 ps             65.6 ps
   Macros' mean lead on the registers                  62.6 ps             60.2 ps
   Setup at global route, flow's repair, worst         -51.4 ps            -52.0 ps
   ==================================================  ==================  ==================

The clock step's own lines in the trial (``4_1_cts.log``)::

   clock: split clknet_1_0__leaf_gen_lane\[0\].u_clip_pack.record_clk, 17 loads at 110.3 ps
   clock: split clknet_2_1_0_gen_lane\[0\].u_lane.lane_clk, 19 loads at 214.6 ps
   clock: split clknet_3_4_0_clk_regs, 6 loads at 128.8 ps
   clock: split clknet_port, 2 loads at 109.1 ps
   clock: split delaynet_30_clk, 3 loads at 100.8 ps
   clock: split clknet_1_0_0_clk, 3 loads at 110.1 ps
   clock: 12 buffers added on slow branch nets
   clock: 0 buffers added on slow nets of the balanced tree

and the global route's repair (``5_1_grt.log``), setup and then hold::

       final |       3 |     137 |       15 |      0 |     7 |    +0.0% |  -52.016 |    -6458.5 |     -145.7 |      5 | s_axi_awready
   [INFO RSZ-0046] Found 448 endpoints with hold violations.
       final |     132 |      12 |            0 |    +0.2% | -113.755 | -5735.328 | u_axi_slave.request$_SDFF_PN0_/SE

The repair's ``RSZ-0032`` line counts only its last pass (``Inserted 122
hold buffers`` at the clock step), so the hold cells in the table above
were counted in the databases, by the name ``hold*`` and the master.

The worst setup figure of the global route's repair is ``s_axi_awready``
in the flow's own session, which times both corners at once, leaves the
scan enable free and counts the 15 ps margin; sign-off, one corner a
session, read +14.4 ps at SS on the routed d4c7b53.

Left after the trial's repair
-----------------------------

The global route's hold repair ended with a total of -5,735 ps against
-474 ps on d4c7b53 (the repair's own table, with its 22 ps margin). A
session on the trial's ``5_1_grt.odb``, both corners, global-route
parasitics, listed 93 endpoints under 0 ps: 91 scan enables of AXI
registers (worst ``u_axi_slave.request`` SE at -118.1 ps) and 2 scan
inputs. Sign-off holds the scan enable constant in both modes, so the 91
are not timed there; they come from the flow's session, where the scan
enable is free and ``axi_clk``, generated at a clock gate, takes the slow
corner's latency up to its gate at the fast corner too. c00982c adds a
last hold pass with the delay cells barred, which repairs what the delay
cells could not take, the two scan inputs among them, with BUFx2.

Not done in the trial: the detailed route. It was stopped in its first
pass to leave the machine's memory to the clean build of c00982c, which
reaches the routed figures (:doc:`signoff-fourth`).
