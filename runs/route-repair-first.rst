First repair after routing
==========================

This run tried to clear the misses of :doc:`signoff-first` on the routed
database of :doc:`route-second`, in a variant of its own, with ``make
flow-route-repair`` (``flow/route_repair.tcl``). It failed in the
incremental detailed route and was stopped, so the base keeps its misses.

Steps
-----

Two sessions, one a corner, listed the hold endpoints under 3 ps on the
routed parasitics: 82 at FF and 6 at SS, the same endpoints that sign-off
reports. One corner a session is needed because, with both loaded,
``axi_clk`` takes the slow latency up to its gate at the fast corner too.
The repair session then loaded both corners and:

* repaired 59 slew misses with 77 buffers and 4 resized cells;
* buffered ``scan_out[6]`` and ``scan_out[7]``, which their chains' last
  registers drove with no buffer;
* put one BUFx2 in front of each of the 85 listed hold endpoints;
* repaired the two setup misses by sizing up one cell (-3.0 ps to +2.0 ps,
  with the resizer's own estimate for the changed nets);
* legalized the new cells (largest move 18.2 um) and cleared the wires of
  the 379 nets whose pins had changed or moved.

Failure
-------

After the incremental global route, the detailed router read a guide for
every net and began its first pass over the whole block, not over the 379
cleared nets alone::

   [INFO DRT-0157] Number of guides:     481471
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 20% with 0 violations.
       Completing 30% with 683683 violations.

The run was stopped there, 35 minutes into detailed routing. The cause was
not found in this run. The next attempt should give the router only the
cleared nets' guides, or route them in a session that keeps the other wires
as they are, and measure the router's work on a small change first.

Not checked: timing, slew and routing of the repaired block, since it was
never routed.
