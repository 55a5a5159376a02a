Second repair after routing
===========================

:doc:`route-repair-first` stopped when the detailed router, given the
repair's changes, began a full pass over the block. This run looked for the
cause with a small change: ten hold buffers and nothing else, on the routed
database of the clean build of e5ddf26 (``5_3_fillcell.odb``, routed and
filled), with ``make flow-route-repair-test`` in a variant of its own. The
ten endpoints were the first of those listed under 10 ps of hold slack at
FF on the extracted wires.

What the start holds
--------------------

The routed database keeps a guide for every net (494,220 after global
route) beside the wires, and the global router reloads them
(``grt::have_routes`` is 1). It also holds 92,028 fill and decap cells,
which the repair takes out before it places anything. Each attempt then
put the ten buffers in free sites with every other cell locked, moved no
cell of the start, and cleared the wires of the ten nets whose pins
changed::

   repair: 92028 fill and decap cells removed
   repair: 10 hold buffers, 0 port buffers
   repair: 10 cells added, 0 resized, 0 removed, of 60087
   repair: 0 cells of the start moved
   repair: wires of 10 changed nets cleared
   [INFO GRT-0009] rerouting 15 nets.

Attempts
--------

.. list-table:: Detailed route of ten new buffers
   :header-rows: 1
   :widths: 30 10 60

   * - Guides given to the router
     - Threads
     - Outcome
   * - Every net's (507,815)
     - 6, then 8
     - Track assignment of every net, then a full first pass: 706,185
       violations from 30% on, 25.3 GB at 40%. Killed once by the machine's
       memory, stopped the second time.
   * - The 20 changed nets' only (92)
     - 6
     - A full first pass again, out of memory at 20% under a 19 GB cap.
   * - The 20 changed nets', stepped with rip-up mode 3
     - 6
     - ``detailed_route -single_step_dr`` and one step: out of memory at 20%
       under an 18 GB cap (13.9 GB at 10%).

.. table:: Before and after the repair step, each attempt

   ===============================  ===========  ===========
   Figure                           Before       After
   ===============================  ===========  ===========
   Instances (fill taken out)       60,077       60,087
   Cells of the start moved         n/a          0
   Nets with their wires cleared    0            10
   Guides read by the router        494,220      507,815
   ===============================  ===========  ===========

In every attempt the router worked over the whole block, whatever guides it
had, and its memory grew as in a full route (23.6 GB at the peak of the
build's own detailed route). With the other wires in place it counted
over 700,000 violations a third of the way in, where the build's own first
pass ends with about 15,000. The cause inside the router was not found: its
incremental mode reroutes more than the changed nets on this block.

Decision
--------

Hold buffers after routing are cheap (one an endpoint) but cannot be routed
alone, so the base repairs hold at global route with the measured gap as
its margin (``runs/route-third.rst``) and needs no repair after routing.
The ECO keeps the repair stage, and routes its changed block with every
signal wire cleared and every guide kept, which is a full detailed route
of about 40 minutes. It therefore reroutes every net, not only the changed
ones, and says so in its figures.

Not checked here: timing after the ten buffers, since no attempt finished.
