Checks on deliberately broken inputs
====================================

Each CI check was run once on an input broken on purpose, to see it fail.
The inputs were made outside the repository: a copy of
``constraints/func.sdc``, and a copy of a globally placed database changed
by a short OpenROAD script. Both checks then passed again on the unchanged
inputs.

Constraints
-----------

The SDC copy named the vertex data bus ``vtx_dat`` and gave the output
record its setup delay on ``out_valid`` and ``out_last`` alone.
``scripts/check_global_place.tcl`` exited with 1::

   FAIL sdc: get_ports vtx_dat matches nothing
   FAIL sdc: Warning: There are 256 unconstrained endpoints.
     u_vertex_in.beat_data[0]$_DFF_P_/D
   check: 2 failures

A first version of the copy used ``vtx_date[*]``. OpenSTA stops reading the
SDC at that line (``Error: func_broken.sdc, 44 stoi``), so the check now
reports a stopped read as a failure of its own and goes on with the other
checks.

Database
--------

The database copy had a microcode macro turned to R180 and moved into the
notch with its VDD pin cut, ``vtx_data[0]`` moved to the south edge on M4,
and one scan input cut in chain 7. ``scripts/check_global_place.tcl``::

   FAIL sdc: Warning: There is 1 unconstrained endpoint.
   FAIL macro u_sequencer.gen_bank\[0\].u_microcode.u_macro reaches into the notch
   FAIL macro u_sequencer.gen_bank\[0\].u_microcode.u_macro is off the 2.16 um row grid
   FAIL macro u_sequencer.gen_bank\[0\].u_microcode.u_macro has orientation R180
   FAIL 1 supply pins are not on a supply net
   FAIL grid: VSS is not in one piece: PSM-0069
   check: 6 failures

``scripts/check_floorplan.tcl``::

   FAIL macro u_sequencer.gen_bank\[0\].u_microcode.u_macro has orientation R180
   FAIL port vtx_data[0] is on M4 at the south edge, not on M4/M6 at the west_lower edge
   FAIL chain 7 does not reach scan_out[7]
   check: chain 7, 443 flops, 0 of them in the AXI domain
   FAIL 211 scan flops are on no chain
   FAIL chain lengths run from 443 to 655, more than 10% apart
   check: 5 failures

Not tried on a bad input: the utilization band, a row in the notch or near
a macro, a signal wire on M8 or M9 (there are no wires before routing), and
a chain that ends on a synchronizer, which cannot occur while the
synchronizer flops stay plain.

ECO checks
----------

The three checks of ``eco/eco.mk`` were run on a routed base database
(``6_final.odb`` of a rebuild from a clean checkout), since no ECO database
exists yet. With a copy of it named as both ``ECO_BASE_DB`` and ``ECO_DB``,
``make -f eco/eco.mk eco-checks`` passed::

   eco change: 0 of 54629 base instances added or resized (0.00%), limit 4%
   eco hold: 538.7 um2 of 6761.2 um2 cell area (7.97%), limit under 10%
   eco frozen: 0 of 6032 frozen cells and 0 of 437 clock nets changed, limit 0

Each check was then given a copy of the database, changed by a short
OpenROAD script, as the ECO. The first copy had one scan flop moved by one
site, one leaf clock buffer turned from BUFx24 into BUFx16f, and a second
flop's clock pin moved behind a new buffer, ``hold_clock_test``.
``scripts/eco_frozen_cells.tcl`` exited with 1::

   FAIL clock clkbuf_leaf_19_sfu_clk is resized from BUFx24_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
   FAIL register gen_lane\[0\].u_clip_pack.gen_word\[0\].gen_data.gen_part\[0\].stored_value\[0\]$_DFFE_PP_ is moved from (136.998, 16.200) R0 to (137.052, 16.200) R0
   FAIL clock hold_clock_test (BUFx2_ASAP7_75t_R) is added
   FAIL clock net clknet_leaf_23_gen_lane\[0\].u_clip_pack.record_clk differs in its pins, 1 gone and 1 new (hold_clock_test/A)
   FAIL clock net hold_clock_test_net is added
   eco frozen: 3 of 6032 frozen cells and 2 of 437 clock nets changed, limit 0
   eco frozen: FAIL

The second copy had 2,300 buffers and inverters turned from x2 into x3.
``scripts/eco_change_share.tcl``::

   eco change: resized 1615 BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R
   eco change: resized 658 INVx2_ASAP7_75t_R to INVx3_ASAP7_75t_R
   eco change: 0 added, 2300 resized, 0 removed
   eco change: 2300 of 54629 base instances added or resized (4.21%), limit 4%
   eco change: FAIL

The third copy had 700 unconnected BUFx12f added under the names
``hold_extra_*``. ``scripts/eco_hold_share.tcl``::

   eco hold: 8077 hold buffers, 7377 of the base's and 700 of the ECO's
   eco hold: 722.4 um2 of 6944.9 um2 cell area (10.40%), limit under 10%
   eco hold: FAIL

A fourth copy had a constant-bank macro moved by 2.16 um and the SFU's
clock gate removed. ``scripts/eco_frozen_cells.tcl`` listed the macro, the
gate and the 71 buffers and inverters of the tree behind the gate::

   FAIL macro u_constant_bank.u_bank_0.u_macro is moved from (2.160, 157.680) MY to (4.320, 157.680) MY
   FAIL register u_sfu_clock_gate.u_icg (ICGx1_ASAP7_75t_L) is removed
   eco frozen: 73 of 6032 frozen cells and 41 of 437 clock nets changed, limit 0
   eco frozen: FAIL

Like changes made to the clock-tree database of another rebuild also
failed the three checks. A missing database stops each check with ``FAIL``
and exit code 1.

The fourth ECO check, ``scripts/eco_data_slew.tcl`` (``make eco-data-slew``),
was written after the first ECO's sign-off run. It was run on that ECO's
final database (clean build of d4c7b53 and its ECO, :doc:`eco-first`) with
sign-off's extraction at SS, in the functional mode, where sign-off had
found two data pins over 125 ps. It exited with 1 and named the same pins
and figures as sign-off's ``electrical`` check::

   eco slew: SS func: 185433 pins examined, worst data pin place17469/A at 127.8 ps, limit 125 ps
   eco slew: SS func: clock-network pin over the limit (not a data net): clkbuf_leaf_3_clk/A 135.5 ps on clknet_1_0_0_clk
   eco slew: SS func: clock-network pin over the limit (not a data net): clkbuf_leaf_2_clk/A 130.5 ps on clknet_1_0_0_clk
   eco slew: SS func: data pin over the limit: place17469/A 127.8 ps on net17466
   eco slew: SS func: data pin over the limit: place17470/Y 125.4 ps on net17466
   eco slew: SS func: FAIL, 2 data pins over 125 ps

A missing input stops it with ``FAIL`` and exit code 1; this was run with
a database path that does not exist::

   eco slew: SS func: FAIL, cannot read /nonexistent.odb

A pin or port that the timer does not know, or a pin without a
transition, also stops it with ``FAIL``; that path was read in the script,
not run.

The ECO's threshold-swap step (``eco/slew_swap.tcl``) has a hold check of
its own, run with the fast corner alone after the swaps. It was first run
by mistake on the routed repair before the swaps, since the step read its
start database in place of its output. It stopped on the first listed cell
with exit code 1::

   swap: worst hold slack 0.2 ps at fast
   swap: FAIL, place16776 is not the BUFx2_ASAP7_75t_L that the apply step made

The step reads its own output since. With an extra SDC that sets 30 ps of
hold uncertainty on both clocks, read after the ECO's margins, it failed
on the swapped routed ECO of 2b42624 with exit code 1 (ORFS ``run`` step,
log ``swap_bad_hold.log``)::

   swap: worst hold slack -19.8 ps at fast
   swap: place16776 BUFx2_ASAP7_75t_L, worst hold slack through it 82.7 ps at fast
   swap: load_slew26551 BUFx2_ASAP7_75t_SL, worst hold slack through it 164.2 ps at fast
   swap: wire26922 BUFx2_ASAP7_75t_L, worst hold slack through it 17.9 ps at fast
   swap: FAIL, hold under zero at fast: 0 swapped cells, worst -19.8 ps

Its write step refuses a listed cell whose master is not the one that the
apply step swapped from, and a target that is not the next faster flavour
of the same footprint; those paths were read in the script, not run.

After 168164f the four database checks of the ECO (share of instances,
hold buffers' share, frozen cells, rerouted nets) took their shared
procedures from ``scripts/eco_common.tcl``. Run again on the databases of
release 1.0 they gave the same figures as in :doc:`signoff-fifth` (1,343
of 52,116, 2.58%; 7.07%; 0 of 6,039 and 0 of 447; 30,552, 54.3%), and
with ``/nonexistent.odb`` as the ECO's database each stopped with
``missing file /nonexistent.odb``, ``FAIL`` and a failing make target.

The ECO's optional second hold round (``ECO_HOLD_ROUND = 1``,
:doc:`eco-hold-round`) tests that both listing sessions wrote their hold
lists before it reads them, since an empty list means no second round. In
a scratch folder that held only ``hold_round_hold_fast.txt``, the recipe's
test line, taken from ``make -n eco ECO_HOLD_ROUND=1``, exited with code 1,
which stops make::

   test -f build/flow/results/asap7/medellin_ge/eco/hold_round_hold_fast.txt && test -f build/flow/results/asap7/medellin_ge/eco/hold_round_hold_slow.txt
   exit 1

Since 4be4c73 ``make eco-rerouted-nets`` fails on any clock net whose
drawn pieces or non-default rule differ from the base's. It was seen to
fail on release 1.0's ECO, rebuilt with ``make eco`` at c4b938f (release
1.0's repair; ``6_final.odb`` SHA-256 ``63f982f9...b25ec29b``) on the base
rebuilt at 29e073b (:doc:`eco-held-wires`), with a failing make target::

   eco reroute: 447 clock nets of the base compared, 318 differ
   eco reroute: 30552 nets rerouted or new, 54.3% of the ECO's routed signal nets
   eco reroute: 1979 nets changed by the ECO: 1216 new, 763 with other pins
   eco reroute: 28256 neighbours rerouted by the detailed router, data nets with the base's pins and another wire
   eco reroute:   clknet_0_gen_lane\[0\].u_clip_pack.record_clk: 34 pieces before, 30 after, rule CTS_NDR_9 before, CTS_NDR_9 after
   eco reroute: clock nets changed
   eco reroute: FAIL

Its count of nets rerouted or new is release 1.0's. Before the block's
ECO it was seen to pass and fail on small routed databases built for the
purpose, and its clock-pin limit in ``make eco-data-slew`` (160 ps) was
seen to fail only there, since no sign-off extraction of the ECO was made
on this machine.
