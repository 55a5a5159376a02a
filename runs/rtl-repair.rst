RTL repair after release 1.0: core resets and output stalls
===========================================================

The RTL was frozen for release 1.0. It was changed once more, at fafa09c,
because three faults were found in it, and the tests below fail on the
RTL of release 1.0 (14bd267 holds the same RTL) and pass on the repaired
one. The findings are R39 to R41 of the design review.

Short core reset against a core access
--------------------------------------

The slave took the core reset through two flip-flops on ``axi_clk``, and
answered a handed-over access SLVERR as soon as its copy read 1. The core's
register block took a waiting request as soon as its own reset released.
A ``rst_n`` pulse shorter than the copy's lag let the core perform a
microcode write that the slave then answered SLVERR. The ``core_reset`` run
now places an upper-half microcode write and an ``IRQ_ENABLE`` write against
``rst_n`` pulses of 1 to 3 cycles, 90 placements each, and checks that the
response agrees with the state left. On the RTL of 14bd267::

   [cycle 25378] core_reset: upper-half microcode writes offered just after a bus edge, against rst_n pulses: 24 OKAY, 21 SLVERR, 18 inconsistent, 16 off the model
   [cycle 30076] core_reset: upper-half microcode writes offered one cycle after a bus edge, against rst_n pulses: 27 OKAY, 18 SLVERR, 15 inconsistent, 15 off the model
   [cycle 37390] core_reset: IRQ_ENABLE writes offered just after a bus edge, against rst_n pulses: 38 OKAY, 7 SLVERR, 5 inconsistent, 23 off the model
   [cycle 44704] core_reset: IRQ_ENABLE writes offered one cycle after a bus edge, against rst_n pulses: 39 OKAY, 6 SLVERR, 4 inconsistent, 20 off the model
   [cycle 52620] core_reset: done, 134 errors

The fix makes the core the only judge of an access that the slave has
handed over. Its register block answers with SLVERR while a registered copy
of its reset (``active``) is low, and the slave no longer answers on its own
copy. The microcode write enable, the start, the acknowledge, the holding
register and the response registers now follow registered state alone,
and so do the SFU clock gate's enable and the output register's hold
enable (R40). The specification's section "Clocks, resets and modes" gives
the outcome of each access for every reset width, and the cycle model in
``tb/core_reset_timing.svh`` follows it.

Lost output cycle after a stall
-------------------------------

A fetched record that the output register could not take was dropped and
fetched again one cycle later, so during a stall the fetch alternated, and
``out_ready`` rising in a cycle without a fetch left ``out_valid`` low for
one cycle. The ``output_stall`` run drains the records of two batches under
stall patterns and fails on any cycle with ``out_ready`` high, ``out_valid``
low and records waiting. On the RTL of 14bd267 (``+test=skinning,output_stall
+seed=13``)::

   first lost cycle at trace position 1 (T taken, . out_ready low, - out_ready high and out_valid low):
     T-TTTT.T.TT.T-T.T-...
   [cycle 13032] skinning,output_stall: 3 windows, 69 cycles lost in all

The fix reads the dropped record again in the same cycle, from the fetch
registers, so a record is fetched in every cycle of a stall. The read now
depends on ``out_ready`` in the same cycle.

Results
-------

.. table:: Tests before and after the repair

   ==================================  ===============================  ==========================
   Run                                 RTL of 14bd267                   RTL of fafa09c
   ==================================  ===============================  ==========================
   ``core_reset +seed=18``, LANES 2    FAIL, 134 errors                 PASS
   ``core_reset +seed=18``, LANES 3    FAIL, 134 errors                 PASS
   ``skinning,output_stall +seed=13``  FAIL, 69 lost cycles             PASS, 0 lost
   ``output_stall +seed=18``, LANES 3  FAIL, 63 lost cycles             PASS, 0 lost
   Other ten runs of the bench         PASS                             PASS, ending on the same
                                                                        cycles
   ==================================  ===============================  ==========================

The LANES 3 rows come from ``make bench-lanes3``, and the others from the
bench as sign-off builds it, with the testbench of 2b5a647 on both RTLs. The
old RTL was taken from 14bd267 into a copy of the checkout outside the
repository. Zero-delay simulation gives every cone one value of the reset,
so no simulation shows the cones of R40 before the repair.
