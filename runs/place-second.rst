Second placement at 800 MHz
===========================

This run follows :doc:`place-first` with its three changes: the side taken
up to 0.54 um rather than 4.32 um, ``scan_mode`` freed for
``repair_design``, and denser M5 straps over the macros. The RTL had moved
on to the netlist of 42,271 cells (:doc:`synth-lanes2`), which gives a side
of 245.70 um and 52.8% starting utilization. Timing is read
with ``make flow-timing`` at the slow corner with the functional SDC, 5%
derates, the macros' 10% derate and 40 ps of setup uncertainty, ideal
clocks and placement parasitics, before any timing repair::

   tns max -2002.46
   wns max -180.81
   worst slack min 15.82
   timing:   -180.8 ps     21 endpoints  u_register_file -> u_register_file
   timing:     -3.8 ps      2 endpoints  u_sequencer -> gen_lane[1].u_clip_pack

The design has 45,693 placed cells (5,281 flops, 6,578 buffers), 5,458
taps and 17 macros, 24,671 um2 without the taps, 54.5% of the L. The global
placer's congestion estimate ended at 1.20, above its target, in both runs.

Write mask, again
-----------------

The RTL now registers the merged write bit for each copy and lane
(``u_register_file.copy_lanes``), but synthesis merges the three equal
registers of a lane into one, so one flop still drives 96 mask pins through
a chain of 15 buffers::

   u_register_file.copy_lanes[1][1]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)     97.0
   _73283_/Y (INVx11_ASAP7_75t_R)                                         143.1
   place18708/Y (BUFx6f_ASAP7_75t_R)  ...  15 buffers in a chain
   u_register_file.gen_copy[0].gen_macro[0].u_regfile.u_macro/wmask_in[32] 1340.8
   slack (VIOLATED)                                                      -180.8

The copies must survive synthesis: each needs a ``keep`` attribute, or a
form that Yosys does not see as equal. With one flop for every 32 pins the
net is one level of buffers, and the path should close with margin. The
register file now keeps the copies apart, and :doc:`place-third` shows the
result.

The record path from the sequencer's ``stage_record`` into the clip and
pack registers of lane 1 misses by 3.8 ps. It crosses from the sequencer in
the northwest quarter to the lanes in the southeast and is the next path to
watch.

Electrical limits
-----------------

``scan_mode`` now meets the 160 ps limit. Two ports do not:

* ``scan_out[2]`` (400 ps). The chain's last flop lay 150 um from the south
  edge, and ``repair_design`` left a single buffer at the flop. The stitch
  now turns each chain so that it ends at the end nearer its scan output.
* ``s_axi_rdata[31]`` (184 ps). The global placer drew the port's output
  buffer 100 um towards its driver. Not yet addressed.

Nine more pins lie under 10 ps above the limit. Repair after the clock tree
runs ``repair_design`` again, and they are to be checked there.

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

The target is a placed WNS within 5% of the period (-62 ps). It is missed
by the one register-merging path, and every other path meets it.

The drop is OpenROAD's own analysis, with its own 50 um bump array,
vectorless cell power and 54 mW of macros. The limit is 21 mV.

Not checked: timing with a clock tree, at the fast corner and in scan
shift, routing, and the drop with the bump map as sources.
