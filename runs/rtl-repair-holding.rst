RTL repair: holding register across a core reset
================================================

The RTL of fafa09c was frozen and laid out in both revisions
(``runs/signoff-eighth.rst``). It was changed once more, at c9a0675,
because the ``core_reset`` run below fails on it and passes on the
repaired RTL. The finding is R42 of the design review.

Cause
-----

An upper-half microcode write merged its strobed bytes into the upper half
of the holding register on the edge that started the access
(``holding_high_write`` in ``ge_control_registers``). The memory write and
the acknowledge come two edges later. A core reset whose edge R fell on
either edge in between cleared ``microcode_request`` and the sequencer's
access state, so the memory was not written and the core answered SLVERR,
as the specification asks. The holding register has no reset and kept the
refused data, and the next upper-half write with partial strobes stored it.
The word that the refused write addressed was left as it was, so the
``core_reset`` run of fafa09c, which judged only that word, passed.

Fix
---

The merged upper half now waits in a register of its own
(``written_high``), and the memory is written from it with the lower half of
the holding register. The holding register's upper half takes it on the
edge that writes the memory, which is also the edge that registers the
OKAY. A refused write leaves the holding register as it was. The fix adds
32 flip-flops without reset.

Test
----

After each upper-half write that the run places against the assertion of
``rst_n`` or against a pulse, it writes byte 0 of the upper half of word
915 with ``WSTRB`` 1 and reads that half back, and a further loop places
edge R exactly one and two ``clk`` edges after the hand-over for pulses of
1, 2, 3, 6, 12 and 20 cycles (``doc/verification.rst``, "Core reset"). On
the RTL of fafa09c, with the testbench of ba84191, at ``LANES`` 3 and
``+seed=18``::

   microcode write against the assertion: 6 OKAY, 8 SLVERR, 2 holding register wrong
   upper-half microcode writes offered just after a bus edge, against rst_n pulses: 28 OKAY, 17 SLVERR, 0 inconsistent, 0 off the model, 6 holding register wrong, edge R at hand-over + 1 in 3 and + 2 in 3
   upper-half microcode writes offered just after a bus edge, edge R at hand-over + 1 and + 2, rst_n low for 1 to 20 cycles: 12 placed, 0 off their edge, 0 OKAY, 12 SLVERR, 0 inconsistent, 0 off the model, 12 holding register wrong
   ERROR microcode write with rst_n asserted 0 cycles from the edge that took it: SLVERR with edge R at hand-over + 1, then a byte 0 write of a2 left the upper half of word 915 at bfb99ca2, expected 5f962ca2 from the holding register's 5f962ced

The writes offered one cycle after a bus edge give the same counts, so the
run ends with 38 errors. Every failing placement is a write answered SLVERR
with edge R one or two edges after the hand-over.

.. table:: Tests before and after the repair

   ====================================  ===========================  ======================
   Run                                   RTL of fafa09c               RTL of c9a0675
   ====================================  ===========================  ======================
   ``core_reset``, LANES 2, seeds 18,    FAIL, 38 errors each         PASS
   31 and 47
   ``core_reset``, LANES 3, seeds 18,    FAIL, 38 errors each         PASS
   31 and 47
   ====================================  ===========================  ======================

The LANES 3 runs are ``make bench-lanes3`` and runs of its build by hand,
and the LANES 2 runs use the same unoptimized Verilator build without
``-DBENCH_LANES``. The old RTL was run from a checkout of 0f18570, whose
RTL is fafa09c's, with the testbench change applied. The run grows from
52,458 to 58,280 cycles at LANES 2 and ``+seed=18``.
