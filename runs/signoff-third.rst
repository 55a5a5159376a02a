Third sign-off: the base from a clean checkout
==============================================

This run is the base revision's clean build and sign-off. A fresh clone of
d4c7b53 with an empty build folder ran ``make final`` on 8 threads in 76
minutes: synthesis 2, floorplan under 1, global placement 6.5, placement
repair under 1, clock tree 7, global route 11.7, detailed route 40.8 and the
final step 4. The flow inputs did not change after d4c7b53, and the later
commits that were pulled into the clone before sign-off touch only the ECO,
the records and ``signoff/pending``. The routed picture is
``signoff-third.png``.

Flow
----

Stitching put 661 and 660 flops on the eight chains and moved 776 port
buffers beside their pins. The clock step split three branch nets (lane 0's
gated clock at 214.6 ps estimated, lane 0's record clock at 110.3 ps, one
register branch at 128.8 ps) with six buffers, and balanced the registers'
arrivals to a spread of 67.4 ps. Global route had no overflow and 540,089 um
of wire; its repair inserted 283 slew buffers. Timed one corner a session on
the global route (``make flow-stage-timing``), setup was -12.7 ps at SS
(TNS -0.13 ns), and hold +17.5 ps at SS and +0.9 ps at FF, with 55,334 cells
of which 8,002 are hold buffers. Detailed routing converged to no violation
in eight passes, with a peak of 23.8 GB.

Sign-off
--------

The first whole sign-off run on the checkout as cloned failed only on the
pending rows of ``rtl``, ``slack`` and ``electrical`` that nothing fails
under any more, and on ``record``. Every other check passed::

   FAIL  electrical   13 of 20 items passed, 159 s
        fail pending/slew/func/SS: nothing fails under the pending row ...: remove the row
   FAIL  slack        42 of 49 items passed, 162 s
        fail pending/setup/func/SS: nothing fails under the pending row ...: remove the row
   FAIL  rtl          7 of 9 items passed, 1881 s
        fail pending/registers: nothing fails under the pending row ...: remove the row

With those rows removed (538b062, pulled into the clone) a second whole run
on the same databases, with ``--record``, passed every check and wrote
``signoff.csv`` in 44 minutes, on a machine that the ECO's detailed route
shared::

   PASS  slack        42 of 42 items passed, 159 s
   PASS  electrical   13 of 13 items passed, 157 s
   PASS  rtl          7 of 7 items passed, 1893 s
   PASS  faults       1 of 1 items passed, 611 s
   SIGNOFF PASS medellin_ge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The DRC deck ran on 125 of the die's 625 windows, as the command chooses,
and 74,238 markers in 17 rules that stock blocks break too are not judged.
``record`` has nothing to judge in a run that writes the record.
``signoff run --release`` on the same databases and ``signoff/pending`` of
841cbb6 then passed too, with the record held within 2%::

   SIGNOFF PASS medellin_ge: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. table:: Base, routed, sign-off's timing

   ========  ================  ================
   Corner    Setup (ps)        Hold (ps)
   ========  ================  ================
   SS        +14.4             +38.8
   TT        +180.2            +22.3
   FF        +268.8            +3.4
   ========  ================  ================

.. table:: Before and after, sign-off of the routed base

   ================================  ==========================  ==========================
   Figure                            e868c69, signoff-second     d4c7b53, this run
   ================================  ==========================  ==========================
   Verdict                           SIGNOFF OPEN, 26 passed     SIGNOFF PASS, 29 passed
   ``rtl``                           3,488 registers differ      Passes
   Setup, SS (ps)                    -3.0 on 2 endpoints         +14.4
   Hold, FF (ps)                     -12.6 on 80 endpoints       +3.4
   Pins over 160 ps, SS / FF         44 / 20                     0 / 0
   Unbuffered scan outputs           2                           0
   Placed cells                      51,598                      55,317
   Power, TT (mW)                    113.6                       113.7
   ================================  ==========================  ==========================

The shift mode's hold equals the functional mode's at every corner, and its
setup has over 4 ns to spare at 100 MHz. The worst setup path (SS) is from
``u_sequencer.w_emit_word[1]`` to lane 0's clip and pack record register,
and the worst hold path (FF) from lane 0's record register to an output
buffer macro; both are in ``signoff-third-setup.txt`` and
``signoff-third-hold.txt``.

Project checks
--------------

``make x-check scan-sim physical-check ir-regions`` on the same build: the
four-state check saw no unknown output in 7,334 cycles, all eight chains
shifted 15 blocks with no mismatch, SLVT is 0%, and the worst region's drop
is 20.6 mV on VSS in the southwest (2.94%). The cell check fails::

   physical: 55317 placed cells and 17 macros, +10.6% from 50000
   FAIL 55317 cells are +10.6% from 50000, outside +/-10%

The 22 ps hold margin that closes hold at global route
(``route-third.rst``) put 8,002 hold buffers in, 8.56% of the cell area,
where the 5 ps margin of 095c6ee needed 3,675. The routed repair would need
one buffer on each of 35 endpoints, but cannot route them alone
(``route-repair-second.rst``). The miss stands in ``signoff/pending``.

Not checked here: the hand-off views, which ``make views`` writes after the
ECO (``eco-first.rst``).
