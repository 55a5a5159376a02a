# Hold slack and slew of listed pins, with a stage's parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "gap: time one corner per session, not '$corner'"
}

# Read the stage's parasitics
if {$::env(PARASITICS) eq "spef"} {
  if {![file exists $::env(SPEF_FILE)]} {
    error "gap: no parasitics in $::env(SPEF_FILE)"
  }
  read_spef -corner $corner $::env(SPEF_FILE)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# Write each listed pin's hold slack and slew, in the libraries' unit of time
set out [open $::env(GAP_OUT) w]
set count 0
foreach line [split [string trim [read [open $::env(GAP_PINS)]]] "\n"] {
  set name [lindex $line 0]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "gap: no pin $name"
  }
  puts $out "$name [get_property $pin slack_min] [get_property $pin slew_max]"
  incr count
}
close $out
puts "gap: $count pins of $::env(GAP_PINS) at $corner with $::env(PARASITICS) parasitics written to $::env(GAP_OUT)"
