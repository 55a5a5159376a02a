First synthesis at LANES = 2
============================

The first synthesis of the full RTL stopped in ORFS's memory check::

   - Largest single memory instance: 15872 bits (module medellin_ge)
   - SYNTH_MEMORY_MAX_BITS: 4096
   Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

The 15,872 bits are the SFU's coefficient table (``ge_sfu_table``, 256 words
of 62 bits), a constant ``case`` that Yosys first reads as a memory and then
maps to logic. It is not a macro candidate, so ``flow/synth.mk`` raises the
limit to 16,384 bits with that reason. Synthesis then passed.

.. table:: Synthesized netlist at LANES = 2

   ==========================  ===========  ====================  ===================  ===================
   Figure                      First RTL    Multiply-add update   Write mask early     Mask copies kept
   ==========================  ===========  ====================  ===================  ===================
   Cells                       42,092       42,064                42,271               42,451
   Liberty area (um2)          23,432       23,444                23,464               23,466
   of which macros (um2)       18,769       18,769                18,769               18,769
   Flops                       5,242        5,281                 5,281                5,285
   Clock gates                 9            9                     9                    9
   ==========================  ===========  ====================  ===================  ===================

The cell count counts buffers and the four flops of the reset
synchronizers. Scan, port buffers and placement repair add about 4,000
cells before the clock tree (see :doc:`place-second`), so the placed count
at ``LANES = 2`` lands near the plan's 50,000 once the tree and the timing
repair are in. The other lane counts are compared in :doc:`lanes`.

Synthesis takes about 3 minutes 20 seconds, most of it in ABC.

``SYNTH_ARGS = -noabc`` was compared with an empty ``SYNTH_ARGS`` on the
last RTL, at synthesis only. Without ``-noabc`` the netlist had 43,395 cells
and 23,558 um2, 2.7% more cells and 0.4% more area. Placed timing was not
compared, so the setting stays as the notes on the kit recommend.
