First placement at 800 MHz
==========================

The first full run to detailed placement used the outline rounded up to
4.32 um (a side of 246.24 um), the kit's own strap pitch over every macro,
and ``scan_mode`` held at 0 throughout. Timing is read at the slow corner
with the functional SDC, 5% derates, the macros' 10% derate and 40 ps of
setup uncertainty, ideal clocks and placement parasitics, after
``repair_design`` and before any timing repair::

   tns max -6549.05
   wns max -246.96
   worst slack min 10.70
   failing endpoints: 42
     -247.0     21  u_sfu -> u_register_file
     -236.4     21  u_sequencer -> u_register_file

Write mask of the register file
-------------------------------

Every failing endpoint is a ``wmask_in`` pin of a register-file copy. The
lane's write bit of W (``u_sequencer.stage_write[3]``) and of the SFU
(``u_sfu.stage_write[6]``) are merged by one gate per lane, and that gate
drives the 32 mask bits of its lane in all three copies, 96 pins::

   u_sfu.stage_write[6][1]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)      72.0
   _74579_/Y (INVx1_ASAP7_75t_L)                                  110.3
   _74580_/Y (AO21x2_ASAP7_75t_L)                                 164.3
   place15325/Y (BUFx6f_ASAP7_75t_R)  ...  15 buffers in a chain
   u_register_file.gen_copy[0]...u_macro/wmask_in[32]            1407.0
   slack (VIOLATED)                                              -247.0

``repair_design`` builds the fanout as a chain of 15 buffers rather than a
tree. Later timing repair would rebuffer it, but the plan fixes long paths
in the RTL: the merged write bit is known a cycle ahead, so it can be
registered once for each copy and lane (six flops, 32 pins each) next to
the register files. That change belongs in the register file and the
sequencer. No other path fails.

Other findings
--------------

* ``scan_mode`` kept a 408 to 579 ps edge at the nine clock gates' test
  enables and the reset synchronizers' bypass, against the 160 ps limit.
  ``repair_design`` skips a net under case analysis. ``flow/place.tcl`` now
  frees the pin for that step.
* The outline gave 52.5% starting utilization, since the side was taken up
  to 4.32 um. It is now taken up to 0.54 um, which gave 245.16 um and
  53.0% for the same netlist.
* OpenROAD's own drop analysis, with the placement's vectorless power,
  54 mW for the macros and a 50 um bump array of its own, gave 23.4 mV on
  VDD and 28.1 mV on VSS at the middle register file, and under 16 mV
  everywhere else. The register files draw 2 mW from 234 um2, and the
  kit's strap pitch left one or two M5 straps of each net over them.
  Their straps are now five times as dense, and the SRAMs' twice.

.. table:: First and second placement

   ================================  ==================  ==================
   Figure                            First               Second
   ================================  ==================  ==================
   Side of the bounding square (um)  246.24              245.70
   Starting utilization over the L   52.5%               52.8%
   WNS, slow corner (ps)             -247                -181
   TNS (ns)                          -6.55               -2.00
   Failing endpoints                 42                  23
   Hold slack, slow corner (ps)      10.7                15.8
   Worst slew on ``scan_mode`` (ps)  579                 under 160
   Worst drop, VDD and VSS (mV)      23.4, 28.1          16.0, 14.7
   ================================  ==================  ==================

The second run is recorded in :doc:`place-second`.
