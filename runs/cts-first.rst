First clock tree
================

The first run of the clock tree step started from the third placement
(:doc:`place-third`). The hook set the 20 macro clock pins aside, the tree
was built, and the hook hung the pins back on the input nets of the nearest
leaf buffers::

   clock: 20 macro clock pins set aside for the tree
   [INFO CTS-0011]  Clock net "clk" for macros has 9 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1131 sinks.
   [INFO CTS-0010]  Clock net "gen_lane\[0\].u_lane.lane_clk" has 927 sinks.
   clock: u_vertex_out.gen_set\[0\].gen_lane\[0\].u_output_buffer.u_macro/clk on clknet_3_4_0_clk_regs

A first attempt stopped in the hook with ``invalid command name "NULL"``:
the leaf search followed a buffer output with no net. The hook now skips
such pins.

Diagnosis
---------

The tree builder treats the nine clock gates as macros and hangs them on a
short tree of their own at the root, while the registers behind each gate
get a full tree below it, and the free registers another. The gated and the
free registers then arrive hundreds of picoseconds apart. Without parasitics
from routing, ``report_clock_skew`` at the slow corner gave::

   963.87 source latency u_sequencer.stage_record[6][0]$_DFF_P_/CLK ^
   -249.40 target latency gen_lane[0].u_clip_pack.u_retire_clock_gate.u_icg/CLK ^
   754.47 setup skew

Setup repair started at -615 ps with 1,434 failing endpoints, and hold
repair stopped at the buffer limit::

   [INFO RSZ-0032] Inserted 10514 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Next
----

The tree must balance the gated branches against the free ones before any
repair. The options are the tree builder's level balancing, a latency
target for the clock gates' inputs, or a trunk of the flow's own with the
gates at its taps. The macro clock pins' offset of about 60 ps ahead of
their registers was not measured, because the registers' own spread is far
larger. This stage is not part of CI.

.. table:: Clock tree, first run

   ==================================  ==============
   Figure                              Value
   ==================================  ==============
   Register clock arrivals, SS (ps)    325 to 976
   Setup WNS before repair (ps)        -615
   Failing setup endpoints             1,434
   Hold buffers when repair stopped    10,514
   ==================================  ==============
