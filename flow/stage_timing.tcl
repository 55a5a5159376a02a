# Stage timing and cell counts

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc

# Time with the built tree, as the clock tree step does
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# Read the parasitics that the stage has
set parasitics $::env(PARASITICS)
puts "timing: $::env(STAGE) with $parasitics parasitics"
if {$parasitics eq "spef"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(STAGE).spef
  }
} elseif {$parasitics eq "global_route"} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Report slack at each corner, in ps
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
  set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  set hold_tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]
  puts [format "timing: %s setup worst %.1f ps, TNS %.2f ns, hold worst %.1f ps, TNS %.2f ns" $corner \
    $setup $tns $hold $hold_tns]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# Count cells by kind
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr counts physical
    continue
  }
  dict incr counts cells
  if {[string match hold* $name]} {
    dict incr counts hold_buffers
  } elseif {[regexp {^(clkbuf|delaybuf|clkload)} $name]} {
    dict incr counts clock_buffers
  } elseif {[regexp {^BUF} $master]} {
    dict incr counts other_buffers
  }
}
dict for {kind count} $counts {
  puts "timing: $kind $count"
}
report_design_area
