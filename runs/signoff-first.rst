First whole sign-off run
========================

``signoff run signoff/medellin_ge.toml`` ran in full on the routed block of
:doc:`route-second`, in both modes at SS, TT and FF, with the configuration
of e868c69. It took 35 minutes and ended::

   SIGNOFF FAIL medellin_ge (not signed off): 24 passed; failed: rtl, structure, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Passed
------

The bench (12 runs), coverage (99.2% of lines, 98.3% of branches), mutants
(27 of 30 and 20 of 20), gate-level simulation of every run on the
synthesized and the final netlist from four starts, equivalence of the final
and the synthesized netlist, crossings, placement, macros, the supply grid,
routing (no open, short or rule violation), DRC (258 rules, no violation),
LVS, the clock tree, power and the drop passed:

.. table:: Figures of the run

   ==================================  ==========================================
   Figure                              Value
   ==================================  ==========================================
   Power, workload run at TT           113.6 mW, 99.3 mW of it in the macros
   Static drop, VDD                    11.8 mV (1.69%)
   Static drop, VSS                    20.5 mV (2.92%), at a register-file copy
   Port register skew, SS              56 ps of 62.5 for ``clk``, 8 ps for ``axi_clk``
   Clock slew at TT                    33 ps (limit 60)
   Wire length, vias                   453,608 um, 526,185
   Cells placed, cell area             51,598, 6,531 um2
   ==================================  ==========================================

The drop is read at the bump-map feed points of ``signoff/medellin_ge.bumps.toml``
(design review R12).

Misses
------

* ``structure``: the four byte-offset address bits of the AXI port
  (``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``) are unread. The slave
  decodes word addresses, so they are now listed as unread on purpose.
* ``slack``: setup -3.0 ps at SS on two record-field paths from the
  sequencer to lane 1's clip and pack; hold -5.5 ps at SS on 6 endpoints,
  -5.3 ps at TT on 19 and -12.6 ps at FF on 80, all scan inputs. In shift
  mode hold also failed by up to 40 ps on the AXI inputs::

     fail hold/shift/FF: -0.039601 ns (at least 0), s_axi_wdata[30] to u_axi_slave.request_data[30]$_DFFE_PP_/D; 116 of 13577 endpoints miss

  The bus ports counted from the core registers' mean clock arrival there,
  while they feed the AXI registers. ``constraints/shift.sdc`` now times
  them against ``axi_clk``, the gate's output, as the functional mode does.
  With that, a run of ``slack`` on the same database left only the
  functional mode's scan-input misses in shift mode.
* ``electrical``: 44 pins over the 160 ps transition limit at SS, on a few
  long data nets and on lane 0's clip and pack scan enable, and
  ``scan_out[6]`` and ``scan_out[7]`` with no buffer at the port.
* ``rtl``: 3,488 of 5,541 registers differ. 3,485 of them found no
  namesake in the RTL as the check reads it, and the other 3 share a name
  with another bit (``points.txt`` of the check). The flow's synthesis names the registers of unpacked
  arrays by word, so that seven stages of two bits in the sequencer became
  ``stage_active[0][0]`` to ``[0][13]``. The netlist is not shown to differ,
  since equivalence with the synthesized netlist and every gate-level run
  pass, but the check can't compare it.
* ``record``: no recorded figures yet.

Every miss but ``structure`` stands in ``signoff/pending`` with its figure
until it is closed. :doc:`route-repair-first` is the first
attempt at the slack and electrical misses.
