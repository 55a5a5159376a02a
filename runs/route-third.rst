Third routing: two hold margins
===============================

Two clean builds, each from an empty build folder on 8 threads, took the
RTL with the AXI slave's reset synchronizer and the name-keeping synthesis
(:doc:`synth-names`) to GDS. They differ only in the hold margin of the
repair at the clock tree and at global route: 20 ps at e5ddf26 and 5 ps at
095c6ee. Both had the setup margin of 15 ps and the slew margin of 30%.
Both routed with no global-route overflow, and detailed routing converged
to no violation in eight passes (42 and 39 minutes, 23.6 GB at the peak).

Figures
-------

Global-route timing is from ``make flow-stage-timing`` on ``5_1_grt``, one
corner a session. The routed figures of 095c6ee are from a whole sign-off
run on its final database; those of e5ddf26 are from the flow's own
extraction, one corner a session (``flow/route_repair.tcl`` listing step),
since no sign-off run was made on it.

.. list-table:: Two hold margins
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - e5ddf26, hold margin 20 ps
     - 095c6ee, hold margin 5 ps
   * - Cells, global route (hold buffers)
     - 54,629 (7,377)
     - 50,931 (3,675)
   * - Hold buffers' share of cell area
     - 7.97%
     - 4.13%
   * - Setup / hold SS, global route (ps)
     - +10.6 / +27.2
     - +8.0 / +4.7
   * - Hold FF, global route (ps)
     - 0.0
     - +3.6
   * - Setup SS, routed (ps)
     - +18.4
     - +18.5
   * - Hold FF, routed (ps)
     - +2.5, none under 0
     - -6.5 on 33 endpoints; TT -1.1 on 3
   * - Pins over 160 ps, routed
     - SS 3, FF 5
     - SS 6, FF 6

Sign-off on 095c6ee ended ``SIGNOFF FAIL`` with 25 checks passed. ``rtl``
now passes 7 of its 9 items; the two that fail are the pending rows that
it no longer needs, as do ``port_buffers`` and the setup rows::

   fail hold/func/FF: -0.006524 ns (at least 0), u_sfu.product_low[5]$_DFF_P_/QN to
        u_control_registers.microcode_data[30]$_DFFE_PP_/SI; 33 of 13577 endpoints miss
   fail slew/func/SS: 6 pins over; worst gen_lane[1].u_lane.u_clock_gate.u_icg/SE 0.1648 ns
   fail slew/func/FF: 6 pins over; worst clkbuf_leaf_44_gen_lane[0].u_lane.lane_clk/A 0.1691 ns

Hold gap
--------

On the 83 endpoints under 3 ps of hold at FF on the routed wires of
095c6ee, the routed slack lay 3.8 to 21.7 ps below the global route's
(median 12.2 ps; ``flow/parasitics_gap.tcl`` on ``5_1_grt`` against the
routed list). On the 35 endpoints that missed, the largest gap was also
21.7 ps. The 20 ps build agrees: its worst routed endpoint at FF kept
2.5 ps. A margin of 20 ps costs 3,702 more hold buffers than 5 ps. The
routed repair would need one buffer on each of 35 endpoints, but its
detailed route cannot route its changes alone
(:doc:`route-repair-second`), so the margin is set to 22 ps, the measured
gap, in ``flow/config.mk``.

Transition misses
-----------------

Every routed transition miss had a cause that a margin does not reach:

* Lane 0's gated clock: the tree builder left one branch net with 19 leaf
  buffers over a wide area, at 217 ps with placement estimates and 169 ps
  routed at FF, behind a BUFx24 already. The clock step now splits each
  branch net over 100 ps (estimated) into two halves with a buffer each.
  A trial at 120 ps on the placed database of 095c6ee split two nets and
  narrowed the balanced registers' arrival spread from 78.7 to 52.3 ps; the
  committed target is 100 ps, which also takes lane 0's record clock
  (117 ps estimated, 130 ps routed at FF).
* ``s_axi_rdata[23]``, ``[25]`` and ``[31]``: global placement pulled
  their port buffers 95 um from the pins, toward the registers behind them.
  The port buffers are now moved beside their pins before legalization
  (776 of them).
* The clock gates' test enables, from ``scan_mode``: the SDC holds
  ``scan_mode`` at 0, so global route's repair left its net alone at
  197 ps (SS, global-route parasitics). The placement repair already frees
  it; the global-route repair now does too.

These changes went into 1b87b9c, whose build is recorded in
:doc:`signoff-third`.
