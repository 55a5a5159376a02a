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
