Second clock tree
=================

This record covers the diagnosis of the first clock tree
(:doc:`cts-first`) and the two runs of the balanced tree that followed,
both from the third placement (:doc:`place-third`).

Diagnosis
---------

The 976 ps at the free registers was not the tree's own delay. Measured on
the tree as built, before the hook hung the macros back, the free
registers arrived between 415 and 472 ps at the slow corner, and the
gated ones between 358 and 463 ps, except the AXI domain at 806 to 818 ps.
Three delay buffers (about 130 ps) stand ahead of the free registers'
tree, so that the tree without them has about 310 ps of insertion delay.
Two faults made the figures of the first run:

* The tree builder puts the clock gates on the macros' tree and balances
  them with chains of delay buffers, but it takes each gate's own branch
  as nothing. The AXI gate got 17 delay buffers and arrived at 678 ps::

     14.1 2858.9 ^ delaybuf_16_clk/Y (BUFx24_ASAP7_75t_L)
     12.0 2870.9 ^ u_axi_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)

* The hook hung each macro clock pin on the input net of the nearest leaf
  buffer, measured from a wrong pin position. The microcode bank 2 ended
  117 um from its net, with two other macros on it, and its 25 fF pins
  slowed the whole branch::

    Net clknet_leaf_36_clk
     Pin capacitance: 81.8-84.3
     clkbuf_leaf_36_clk/Y output (BUFx24_ASAP7_75t_L) (86, 123)
     u_sequencer.gen_bank[2].u_microcode.u_macro/clk input (fakeram_256x64) 25.0 (104, 240)

  With the macros hung so, the free registers reached 982 ps.

Two other set-ups were tried on the same placement and dropped.
``clock_tree_synthesis -no_insertion_delay`` put the gates on the
register tree's leaves, so that the gated registers came 135 to 230 ps
after the free ones (456 to 586 ps against 297 to 364 ps). Macro pins,
and buffers for them, hung on the register tree's upper nets loaded those
nets, and the free registers then reached 529 to 702 ps.

Fix
---

The macros now stay on their nets while the tree is built, so that the
tree builder gives them a branch of their own with delay chains. The hook
(``flow/clock_balance.tcl``) then measures the built tree and:

* places a BUFx24 at the ``clk`` port (second run only), because the
  board's BUFx2 drove the 149 um wire to the root with a 240 ps edge;
* moves each clock gate's clock pin to the net of the tree whose arrival
  plus the gate's branch delay (138 to 199 ps) comes nearest the free
  registers' mean;
* gives each macro a BUFx12 beside its clock pins, hung on a net of the
  macros' own branch about 60 ps ahead of the macro's target;
* removes the clock buffers left idle (43 in the second run).

The hook's own lines from the second run::

   clock: built registers 5285, arrival 384.2 to 977.3 ps, mean 464.3, spread 593.1
   clock: gated registers 5285, arrival 411.7 to 493.4 ps, mean 463.5, spread 81.7
   clock: 43 idle clock buffers removed
   clock: balanced macro clock pins 20, lead 14.5 to 89.4 ps, mean 59.9

The macros in the northwest quarter (constant banks, microcode banks 0
and 2) lead by only 14 to 24 ps, because no net of the macros' branch
near them arrives earlier. The register files lead by 42 to 69 ps and
the input and output buffers by 58 to 89 ps.

Results
-------

Repair used the flow's margins at both corners. Setup was met in the
repair's own session, and hold stopped with RSZ-0064::

   [INFO RSZ-0094] Found 91 endpoints with setup violations.
   [INFO RSZ-0046] Found 1330 endpoints with hold violations.
       final |      80 |       1 |            0 |    +1.2% | -94.309 | -4161.682 | u_axi_slave.request_data[7]$_DFFE_PP_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The hold misses left are all on the AXI domain's inputs from the core
domain at the fast corner. With both corners in one session, OpenSTA gives
``axi_clk`` the slow corner's latency up to its gate at the fast corner too
(440 ps where the fast corner has about 200 ps), so that these misses are
not seen by a session with one corner. The repair still put hold buffers on
those paths until it gave up. The slow corner's misses of the same paths
(about 50 ps) are real: no clock reconvergence credit is given between
``clk`` and ``axi_clk``, so that 5% derates on about 500 ps of tree count
twice.

The figures below come from ``make flow-stage-timing FLOW_STAGE=4_cts``
(placement parasitics, clock wires on M5), except the first column's,
which come from :doc:`cts-first`. The row "FF alone" is from a session
with the fast corner only (``FLOW_CORNERS=fast``), which meets hold by
the margin, and so shows that every fast-corner miss above is the false
kind. With the slow corner alone, setup is -10.0 ps (TNS -0.28 ns). Hold buffers are counted by name in the
database, since RSZ's own count in the second run read 1.

.. table:: Clock tree runs

   =====================================  ===============  ===============  ===============
   Figure                                 First run        Balanced         Port buffer
   =====================================  ===============  ===============  ===============
   Register arrivals, SS (ps)             325 to 976       508 to 580       412 to 493
   Register spread, SS (ps)               651              71               82
   Mean register arrival, SS (ps)         n/a              542              464
   Macro lead, SS (ps)                    not measured     24 to 72         14 to 89
   Mean macro lead, SS (ps)               not measured     53               60
   Setup WNS before repair (ps)           -615             -125             -100
   Failing setup endpoints                1,434            275              91
   Failing hold endpoints                 n/a              1,542            1,330
   Setup WNS / TNS, SS (ps / ns)          failed           -2.9 / -0.02     -10.4 / -0.31
   Hold worst, SS (ps)                    failed           5.5              5.6
   Hold worst / TNS, FF (ps / ns)         failed           -150.7 / -8.56   -94.1 / -3.48
   Hold worst, FF alone (ps)              failed           not run          5.0
   Hold buffers                           10,514 (stop)    4,849            4,149
   Cells (without taps)                   n/a              51,830           51,126
   Design area (um2)                      n/a              25,469           25,417
   Run time of the step                   n/a              7 min 20 s       7 min 5 s
   =====================================  ===============  ===============  ===============

The second run's database (``4_cts.odb``) went on to routing
(:doc:`route-first`). That run used the ORFS steps on a copy of the flow's
databases. ``make cts`` from the committed files (7fc19e9, 8 threads)
repeated it through the flow's own stages and gave the same figures::

   clock: balanced registers 5285, arrival 411.7 to 493.4 ps, mean 463.6, spread 81.7
   clock: balanced macro clock pins 20, lead 14.5 to 89.4 ps, mean 59.9

Open points
-----------

* The spread over all registers is 82 ps, over the 60 ps aimed at. Within
  one branch the tree builder leaves up to 71 ps (lane 0's 927 registers),
  and the gate's tap on the trunk is chosen from nets about 25 ps apart.
  ``report_clock_skew`` reports 293 ps for ``clk``, but that pairs a clock
  gate's enable check with a register, so that it shows the gate's branch
  delay.
* Lane 0's second-level clock net drives 20 leaf buffers about 50 um away,
  and their inputs see 200 to 207 ps with the placement estimate, over the
  SDC's 160 ps. 92 data pins are over the limit too, up to 256 ps at the
  clock gates' enables, which the repair in global routing takes up.
* The hold buffers on the AXI domain's inputs that the fast corner's false
  misses brought are kept. Repairing hold in one session a corner would
  avoid them.
