# Hold repair with the kit's delay cells
#
# The platform's DONT_USE_CELLS pattern *xp* also bars the delay cells HB1xp67 to HB4xp67, so
# the stock repair fixes hold with chains of BUFx2. At FF an HB4xp67 delays about 35 ps against
# BUFx2's 14 ps for 1.4 times the area, so one delay cell does the work of two or three
# buffers. The wrapper repairs setup (with the rest of the stock repair) with the delay cells
# barred, so that setup repair never picks one, and then repairs hold alone with them freed.
# The repair takes one hold cell for every endpoint, and with HB4xp67 it left hold misses that
# the stock repair had fixed (total hold slack -5,735 ps after the global route's repair, against
# -474 ps with BUFx2 alone), so a last pass with the delay cells barred again repairs those.

set ::hold_delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {[llength $::hold_delay_cells] == 0} {
  error "hold_cells: no HB*xp67 delay cells in the loaded libraries"
}

if {[info procs ::orfs_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::orfs_repair_timing_helper
}

proc ::repair_timing_helper {args} {
  ::orfs_repair_timing_helper {*}$args -setup
  unset_dont_use $::hold_delay_cells
  ::orfs_repair_timing_helper {*}$args -hold
  set_dont_use $::hold_delay_cells
  ::orfs_repair_timing_helper {*}$args -hold
}
