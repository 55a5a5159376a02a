L outline as a polygon die
==========================

OpenROAD takes a rectilinear die here. ``initialize_floorplan`` accepts the
L as a list of points for both die and core, and builds rows only inside
it::

   [INFO IFP-0106] Initializing floorplan in polygon mode.
   [INFO IFP-1002] Added 908 polygon-aware rows for site asap7sc7p5t.

``tapcell``, ``pdngen``, ``place_pins`` and the detailed placer follow the
rows, and ``signoff run --early`` judged the taps on the L. This run
repeated the floorplan on the synthesized netlist with a side of 245.16 um,
the core equal to the die and no blockage over the notch, and then placed
it globally without timing.

Rails at the die's edge
-----------------------

With the core equal to the die, the bottom rail and the rail segments along
the notch's north-facing edge lie half outside the core, and ``pdngen``
joins them to no strap::

   [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (245.160um, 0.009um), layer: M1.
   [WARNING PSM-0038] Unconnected shape on net VSS at (124.740um, 122.571um) - (124.848um, 122.589um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VSS.

The core is now the L set in by 2.16 um (8 rows), and both supply nets
pass ``check_power_grid``.

Cells in the notch
------------------

Without a blockage the global placer put no instance in the notch. The
flow's timing-driven placement inserts buffers along long nets while it
places, and in the flow's own run one such buffer came to rest in the notch
even with a placement blockage over it. The detailed placer moves it to a
row. The blockage stays as a guard, but it is not what keeps the cells out.

.. table:: Before and after

   ==============================================  =============  ================
   Figure                                          Core = die     Core set in
   ==============================================  =============  ================
   VSS grid in one piece                           no (PSM-0069)  yes
   Instances in the notch after global placement   0              1 (a buffer)
   ==============================================  =============  ================

Not checked: detailed routing and the decks on the L. The router and the
DRC and LVS decks have not yet run on this outline.
