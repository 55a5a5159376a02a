# Timing with the ECO's margins

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc

# Time with the built tree and one corner, as sign-off does
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) 1
read_sdc $::env(FLOW_SDC_FILE)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "margins: time one corner per session, not '$corner'"
}

# Read the stage's parasitics
set parasitics $::env(PARASITICS)
if {$parasitics eq "spef"} {
  set spef $::env(SPEF_FILE)
  if {![file exists $spef]} {
    error "margins: no parasitics in $spef"
  }
  read_spef -corner $corner $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
puts "margins: $::env(STAGE) at $corner with $parasitics parasitics"

# Report setup, hold and transitions. Path ends are read at once, since the next search frees them.
proc report_margins {label} {
  set scene [sta::find_scene $::corner]
  set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
  set hold_misses {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [$path_end pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    lappend hold_misses [list [expr {1e12 * [$path_end slack]}] [get_full_name $pin] $master]
  }
  set setup_count [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  set slew_misses [sta::max_slew_violation_count]
  puts [format "margins: %s setup worst %.1f ps on %d endpoints, hold worst %.1f ps on %d endpoints, %d slew misses" \
    $label $setup $setup_count $hold [llength $hold_misses] $slew_misses]
  return $hold_misses
}
report_margins "sign-off margins"

# Apply 10 ps of hold uncertainty and a 125 ps transition limit
foreach clock [all_clocks] {
  set_clock_uncertainty -hold [expr {$::env(HOLD_UNCERTAINTY_PS)}] $clock
}
set_max_transition $::env(MAX_TRANSITION_PS) [current_design]
set hold_misses [report_margins "ECO margins"]

# Count the failing hold endpoints on macro inputs, and list the worst ones
set macro_misses 0
foreach miss $hold_misses {
  set master [[ord::get_db] findMaster [lindex $miss 2]]
  if {$master eq "NULL"} {
    error "margins: no master [lindex $miss 2] at [lindex $miss 1]"
  }
  if {[$master isBlock]} {
    incr macro_misses
  }
}
puts "margins: [llength $hold_misses] hold endpoints fail, $macro_misses of them on macro inputs"
foreach miss [lrange [lsort -real -index 0 $hold_misses] 0 49] {
  puts [format "margins: hold %.1f ps at %s (%s)" {*}$miss]
}
report_check_types -max_slew -violators -digits 1

# Hold buffers' share of the cell area, macros and physical cells aside
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "margins: %d hold buffers, %.1f um2 of %.1f um2 cell area (%.1f%%)" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
