Register names in synthesis
===========================

The ``rtl`` check of :doc:`signoff-first` failed on 3,488 of 5,541
registers, because the flow's synthesis named the registers of unpacked
arrays by a merged word. This run compared the check on two synthesized
netlists, each written with ``make synth`` on 4 threads into a folder of
its own, and each loaded by a scratch copy of ``signoff/medellin_ge.toml``
whose ``files.odb`` is the synthesis database (``1_synth.odb``). No layout
was made.

Before
------

The synthesis of e868c69, the frozen RTL, with the flow's settings::

   FAIL  rtl          4 of 6 items passed, 91 s
        fail registers: 3488 of 5542 registers' next states differ from the RTL
        note: 92 registers of the RTL have no partner: u_sequencer.stage_write[4][0], ...
        note: 83 registers of the final netlist have no partner: _75588_, _75589_,
              u_sequencer.stage_active[0][0], u_sequencer.stage_active[0][10], ...

Of the 3,888 points that the check left unproved, 175 are registers found
in one design only, and 3,485 are registers whose inputs hang on those.
The frontend infers a memory from every unpacked array, and the memory
passes merge an array's words into one wide word, so that the seven stages
of two bits in ``u_sequencer.stage_active`` became one word of 16 bits.
The flip-flops then carry that word's name and bit (``stage_active[0][13]``)
rather than the element's (``stage_active[6][1]``).

Fix
---

``flow/synth.mk`` gives the frontend ``--no-implicit-memories``, so that
only arrays marked with a memory attribute become memories. No RTL array has
one. The SFU's three coefficient tables are built from case statements and
stay read-only memories, which synthesis maps to logic as before.

After
-----

The synthesis of e5ddf26, which has the option and the AXI slave's new
reset synchronizer (two more flip-flops), from the clean build of that
commit::

   PASS  equiv        6 of 6 items passed, 27 s
   PASS  rtl          7 of 7 items passed, 181 s
        note: not a full proof: 4 of 19332 compare points rest on 20000 random cycles
              (gen_lane[0].u_lane.u_fma.x2_exponent[9], ...)

.. table:: Synthesized netlists

   ======================  ==========  ==========
   Figure                  Before      After
   ======================  ==========  ==========
   Cells                   42,451      42,622
   Liberty area (um2)      23,465.9    23,478.0
   Flip-flops              5,281       5,281
   ``rtl``                 fails       passes
   ======================  ==========  ==========

The before column is e868c69 and the after column e5ddf26. The four points
that rest on random runs are exponent bits of the multiply-add pipeline,
whose next state the check could not prove within its time; it simulated
them instead, as its note says.

The crossing check was run on the same netlist with a scratch entry for
the new synchronizer. Both a ``synchroniser`` and an ``other`` entry
failed with "matches no crossing", because the check takes the core
synchronizer's output as a ``clk`` signal. The sign-off configuration says
so beside its reset entries, and lists no entry for it.
