Seventh sign-off: the base of the repaired RTL, and its ECO that stopped
========================================================================

``make final`` at fafa09c (the RTL repair of :doc:`rtl-repair`) rebuilt the
base on 8 threads in 62 minutes: detailed route clean after its last pass,
23.4 GB at its peak. ``signoff run signoff/medellin_ge.toml --record`` on it
at 2b5a647 ended::

   SIGNOFF PASS medellin_ge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and wrote the base's rows of ``runs/signoff.csv``. An earlier run without
``--record`` failed only ``record`` (wire length +2.2%, excepted endpoints
612 against 1,352, since the reset now reaches fewer endpoints).

.. table:: Base before and after the repair

   ==========================  =========================  =========================
   Figure                      Release 1.0                fafa09c
   ==========================  =========================  =========================
   Setup SS / TT / FF (ps)     +10.0 / +168.0 / +255.7    +18.4 / +175.1 / +247.9
   Hold SS / TT / FF (ps)      +17.9 / +15.4 / +10.5      +30.4 / +23.4 / +11.3
   Placed cells                52,099                     52,901
   Clock skew (ps)             76.9                       51.7
   Power (mW, TT)              113.5                      113.6
   IR drop                     2.94%                      2.92% (20.5 mV)
   ==========================  =========================  =========================

The worst paths of that run (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``)::

   Startpoint: u_sequencer.w_out_enable$_DFF_P_
   Endpoint: gen_lane[1].u_clip_pack.record_data[163]$_DFF_P_
      1.6342   data required time
     -1.6157   data arrival time
      0.0184   slack (MET)

   Startpoint: vtx_last (input port clocked by clk)
   Endpoint: u_vertex_in.beat_last$_DFF_P_
      0.3404   data required time
     -0.3517   data arrival time
      0.0113   slack (MET)

``out_ready`` meets its budget: a session of the project's on sign-off's SS
extraction read +35.4 ps to ``out_data`` and +58.8 ps to an output buffer's
enable. The routed picture is ``runs/signoff-seventh.png``.

The ECO stopped
---------------

``make eco`` on this base (50 minutes) stopped in the swap step's check::

   swap: after, 2 data pins over 125 ps and 2 over the target of 122 ps at slow, worst wire27394/A 130.9 ps on net27391
   swap: worst hold slack -4.2 ps at fast
   swap: FAIL, wire27291 is not the BUFx2_ASAP7_75t_L that the apply step made

Three causes were read:

* The repair's slew buffers on the output buffers' write data were placed
  over a macro and legalized 16 um away (x 160 to 144 um). The repair timed
  their nets at 38 ps, since a move leaves the estimates as they were, and
  they read up to 153.8 ps routed; two stay over 125 ps as SLVT cells.
* Hold at FF fell from at least 3 ps at the start to -2.1 ps routed at
  ``gen_lane[1].u_clip_pack.record_data[144]`` D; the listing reads the
  start only.
* The check compares each swapped cell with the first swap listed for it,
  and ``wire27291`` was swapped twice (RVT to LVT to SLVT).

Three sessions of the repair's own script, stopped after its slew repair and
after legalization, showed the buffers' places and estimates (38 ps before and
after the move). A second repair pass on global-route parasitics with the
start's extraction kept for unchanged nets was written but not run on the
block, so it is not in the flow. Next time, restart from the saved base
(``build/flow/results/asap7/medellin_ge/base/6_final.odb``) with ``make eco``;
without the build folder, ``make final`` takes about an hour first. No ECO database and no ECO sign-off exist for this base.
