Eighth sign-off: the ECO of the repaired RTL's base
===================================================

The base of the repaired RTL (fafa09c, :doc:`signoff-seventh`) was built
again on a new machine with an empty build folder: ``make final`` on 8
threads took 62 minutes. Its detailed route ended at the same wire length
(460,680 um) as the seventh sign-off's, and ``make signoff`` at ac83e7f and
again at f1fd319 ran sign-off on it:

   SIGNOFF PASS medellin_ge: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with every figure of the seventh sign-off (setup +18.4 / +175.1 / +247.9 ps
at SS / TT / FF, hold +30.4 / +23.4 / +11.3 ps, 52,901 placed cells, skew
51.7 ps, 113.6 mW, IR drop 2.92%), and the base's project checks passed.

Three ECO runs on it
--------------------

**First, at ac83e7f** (``make signoff``, the ECO with the new global-route
pass and hold endpoints listed under 10 ps). The listing found 131 hold
endpoints at FF and none at SS. The repair added 1,284 cells and resized
103 after undoing 59 resizes that did not fit; no cell of the start moved.
The global-route pass then read the changed nets at 113.4 ps at worst
(``wire26665/A``) and setup at +11.2 ps, repaired 62 transitions against
80% of the limit and 3 setup endpoints, and left 1,314 added and 104
resized, worst transition 88.7 ps and setup +18.4 ps on its estimates. The
full reroute took 2,055 s and ended with 0 violations (32,008 nets rerouted).
The swap step found 10 data pins over 125 ps at SS (worst ``place16157/Y``,
139.1 ps, a buffer of the base), and 8 swaps took all of them under 122 ps.
Its check failed::

   swap: FAIL, hold under zero at fast: 0 swapped cells, worst -4.8 ps

Two own sessions at FF, on the check's extraction and on the listing's
extraction of the start, with the ECO's margins, showed the causes:

* ``gen_lane[1].u_clip_pack.record_data[144]`` D read +10.7 ps at the start
  and -4.8 ps routed. Its launching flop's output net went from 10 loads and
  7.2 fF to 4 loads and 2.6 fF, since the slew repair moved six loads onto a
  buffer, and the flop's clock-to-output fell from 45.8 to 34.6 ps. The
  listing reads the start, so it cannot see that.
* The scan-enable pins of ``u_axi_slave.request_write`` and
  ``held_address[13]``, listed at -16.8 and -15.3 ps, read -2.7 and -1.6 ps
  after their one buffer; ``s_axi_rdata[16]`` SE read -1.8 ps.

The first run's ``make signoff`` also failed in ``views``, since the ECO
had no GDS; the base's sign-off and project checks in it passed.

**Second, at f1fd319** (``make signoff``, the second hold round on). The
first round repeated the first run exactly. The second round listed 57
endpoints under 10 ps at FF (4 under zero, the four above) and none at SS,
added 57 buffers, and routed only the 94 changed nets: 1,177 s, 0
violations, 165 nets rerouted. The same 8 swaps followed, and the check
passed at +3.9 ps of hold at FF. Sign-off of that ECO failed on setup and on
``record``::

   fail setup/func/SS: -0.001419 ns (at least 0), u_sequencer.w_out_enable$_DFF_P_/QN to gen_lane[0].u_clip_pack.record_data[164]$_DFF_P_/D
   SIGNOFF FAIL medellin_ge_eco (not signed off): 28 passed; failed: slack, record

The swap step's own extraction read the same -1.4 ps; the repair's
global-route estimates had read +18.4 ps. ``record`` failed because
``runs/signoff.csv`` still held release 1.0's ECO (wire length and excepted
endpoints). The ECO's project checks passed but for
``eco-rerouted-nets`` (the flow's ECO redraws the clock wires, a pending
row). The hand-off views of both revisions were written and read back.

**Third, at cd01297**: the swap step also swaps the slowest cell that may
change on the worst path of each endpoint under 3 ps of setup at SS. It was
run by hand from the second run's saved ``5_4_hold.odb``, through the same
make macros as ``make eco`` (``ECO_SWAP`` with ``SWAP_STEP=apply``,
``write`` and ``check``, then the final step and the GDS), since the
earlier steps' inputs did not change and repeat exactly at 8 threads. One
setup swap was made::

   swap: setup round 1, _40418_ AND3x1_ASAP7_75t_L -> AND3x1_ASAP7_75t_SL, 64.5 ps of the path to gen_lane[0].u_clip_pack.record_data[164]$_DFF_P_/D at -1.4 ps
   swap: after, 0 setup endpoints under 3 ps at slow
   swap: worst hold slack 3.9 ps at fast
   swap: hold check PASS at fast

``signoff run signoff/medellin_ge_eco.toml --record`` on it ended::

   SIGNOFF PASS medellin_ge_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote the ECO's rows of ``runs/signoff.csv``.

A whole ``make eco`` at 041ce3e (the ECO stage's inputs as at cd01297),
from the saved base on 8 threads, then took 75 minutes and gave the same
``5_route.odb``, ``6_final.odb``, ``6_final.def`` and ``6_final.v``, byte
for byte, as the steps run by hand; its GDS differs only in the time
stamps of its library and structure headers (198 records, every other
record the same). ``signoff run signoff/medellin_ge_eco.toml`` on it
ended::

   SIGNOFF PASS medellin_ge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

At 674a000 the swap step's code was rearranged with no change in
behaviour; its apply step, run again on that database, wrote the same list
of 9 swaps byte for byte. The write, check and final steps were not run
again.

.. table:: The three ECO runs, each after the one before (the first row is the seventh sign-off's ECO)

   ==================  =================  =================  ====================  =================
   Run                 Hold FF (ps)       Setup SS (ps)      Data pins over 125    Result
   ==================  =================  =================  ====================  =================
   seventh, fafa09c    -4.2 (check)       n/a                2 after 14 swaps      swap check fail
   first, ac83e7f      -4.8 (check)       -1.4 (step)        0 after 8 swaps       swap check fail
   second, f1fd319     +6.2 (sign-off)    -1.4 (sign-off)    0 after 8 swaps       sign-off fail
   third, cd01297      +6.2 (sign-off)    +6.6 (sign-off)    0 after 9 swaps       SIGNOFF PASS
   ==================  =================  =================  ====================  =================

"Check" is the swap step's hold check at FF, "step" the swap step's own
extraction at SS; the second run's check read +3.9 ps.

.. table:: The two revisions of the repaired RTL

   ==========================  =========================  =========================
   Figure                      Base                       ECO
   ==========================  =========================  =========================
   Setup SS / TT / FF (ps)     +18.4 / +175.1 / +247.9    +6.6 / +171.5 / +242.6
   Hold SS / TT / FF (ps)      +30.4 / +23.4 / +11.3      +24.1 / +18.1 / +6.2
   Placed cells                52,901                     54,272
   Cell area (um2)             6,817.7                    6,937.5
   Wire length (um)            460,681                    461,361
   Clock skew (ps)             51.7                       54.2
   Power (mW, TT)              113.6                      113.7
   IR drop                     2.92% (20.5 mV)            2.92% (20.5 mV)
   ==========================  =========================  =========================

The ECO's hold figures include its 10 ps of hold uncertainty. Worst paths
of the ECO (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` of
the ``--record`` run)::

   Startpoint: gen_lane[1].u_lane.u_fma.result[12]$_SDFF_PP0_
   Endpoint: gen_lane[1].u_clip_pack.record_data[134]$_DFF_P_
      1.6319   data required time
     -1.6252   data arrival time
      0.0066   slack (MET)

   Startpoint: gen_lane[1].u_clip_pack.gen_word[4].gen_data.gen_part[2].written[0]$_SDFFE_PN0P_
   Endpoint: gen_lane[1].u_clip_pack.record_data[144]$_DFF_P_
      0.3506   data required time
     -0.3567   data arrival time
      0.0062   slack (MET)

The ECO's project checks on the third run's database (``make
project-checks eco-checks`` with ``CHECK_DB`` the ECO's final database):
1,484 of 52,918 base instances added or resized (2.80%, limit 4%), hold
buffers 7.18% of the cell area (4,972, of which 188 the ECO's; limit under
10%), 0 of 6,058 frozen cells and 0 of 459 clock nets changed, no data pin
over 125 ps and no clock-network pin over 160 ps at any corner and mode,
scan shift, the four-state reset check and the physical checks passed.
``eco-rerouted-nets`` failed, as the pending row says: 32,084 nets rerouted
or new (56.1%), 357 of 459 clock nets drawn again.
The base's own share, from ``make eco-hold-share`` at 8ba27b5 with the
base's database given as both, is 7.11% (4,784 hold buffers, 484.8 of 6,817.7 um2).
The routed picture of the ECO is ``runs/signoff-eighth-eco.png``.

The swap check seen failing
---------------------------

The check step was run once, in a variant of its own, on the third run's
database with a list of swaps to which a second swap of ``place16157``
(LVT to SLVT) was added that the database does not hold. It failed::

   swap: FAIL, place16157 is not the BUFx2_ASAP7_75t_SL that the apply step made

Mutants in the ECO's sign-off
-----------------------------

The ECO's ``--record`` run passed ``mutants`` with three survivors (90% of
30): 16 (the SFU gate's reset hold), 23 (a lane gate's test enable) and 26
(a register-file write enable held high). The base's run caught 16 and 23
by the unit clock gate checks, which the ECO's configuration did not run.
It now lists the same extra bench as the base's, and a whole sign-off run
of the ECO at the commit that added it ended::

   SIGNOFF PASS medellin_ge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with 29 of 30 mutants caught (96.7%) and ``record`` passing against the rows
that the ``--record`` run wrote.

Release bars
------------

``signoff run --release`` at ff45241, on the base's and the third ECO
run's databases, each with its own ``--out``, side by side::

   SIGNOFF PASS medellin_ge: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS medellin_ge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
