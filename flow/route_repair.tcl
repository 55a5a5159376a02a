# Repair after detailed routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] route.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Extract the routed wires
proc extract_routed {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) 5_2_route.spef]
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
extract_routed
set hold_list [file join $::env(RESULTS_DIR) 5_2_route_hold_$::env(REPAIR_LIST_CORNER).txt]

# List the hold endpoints of one corner, alone in its session. With both corners loaded, axi_clk
# takes the slow latency up to its gate at the fast corner too, so hold is judged one corner a session.
if {$::env(REPAIR_STEP) eq "list"} {
  set margin [expr {$::env(REPAIR_HOLD_MARGIN_PS) * 1e-12}]
  set found 0
  set out [open $hold_list w]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
    puts $out [format "%s %.1f" [get_full_name [$path_end pin]] [expr {1e12 * [$path_end slack]}]]
    incr found
  }
  close $out
  puts "repair: $found hold endpoints under $::env(REPAIR_HOLD_MARGIN_PS) ps at $::env(CORNERS)"
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
  exit
}

# Note each net's pins, with their cells and places, to find the nets that the repair touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend terms "[$inst getName]/[[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set pins_before [net_pins]

# Open the global routes for changes
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
set changed 0

# Repair slew and load on the routed parasitics
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose

# Buffer every output port that a register drives straight
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set drivers {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers [$term getInst]
    }
  }
  if {[llength $drivers] != 1 || [get_property [get_lib_cells -of_objects [get_cells [[lindex $drivers 0] getName]]] is_buffer]} {
    continue
  }
  regsub -all {[][]} [$bterm getName] _ base
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [$net getName]] -buffer_name eco_port_$base \
    -net_name eco_port_net_$base
  puts "repair: buffer on [$bterm getName]"
  incr changed
}

# Delay each listed hold endpoint by one buffer on its own pin
set count 0
foreach corner $::env(REPAIR_LIST_CORNERS) {
  set file [file join $::env(RESULTS_DIR) 5_2_route_hold_$corner.txt]
  if {![file exists $file]} {
    error "repair: no hold list $file"
  }
  foreach line [split [string trim [read [open $file]]] "\n"] {
    set pin_name [lindex $line 0]
    if {$pin_name eq "" || [info exists delayed($pin_name)]} {
      continue
    }
    set delayed($pin_name) 1
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
      error "repair: hold endpoint $pin_name not found"
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name eco_hold_$count \
      -net_name eco_hold_net_$count
    incr count
  }
}
puts "repair: $count hold buffers, $changed port buffers"

# Repair setup with both corners loaded, keeping the hold buffers
repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose

# Legalize the new cells, and clear the wires of every net whose pins changed or moved
detailed_placement
check_placement -verbose
set cleared 0
dict for {name terms} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
    continue
  }
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "repair: wires of $cleared changed nets cleared"

# Route the changed nets
global_route -end_incremental
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_repair_drc.rpt -droute_end_iter 64 -verbose 1
orfs_write_db $::env(RESULTS_DIR)/5_2_route_repaired.odb

# Report the repaired block
extract_routed
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
