# Clock tree completion

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# Give the clock sinks of a net: register and clock gate pins, not buffers
proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|CKINV|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# List the buffers of the tree below a net whose outputs drive sinks: the leaves
proc leaf_buffers {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
          if {[llength [sinks_of [$out getNet]]] > 0} {
            lappend leaves $inst
          }
        }
      }
    }
  }
  return $leaves
}

# Hang each macro clock pin on the input net of the leaf buffer nearest to it
set record [open $::env(RESULTS_DIR)/macro_clock_pins.txt]
while {[gets $record line] >= 0} {
  lassign [split $line] inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  if {$inst eq "NULL" || $root eq "NULL"} {
    error "clock: $inst_name or its clock net $net_name is gone"
  }
  set iterm [$inst findITerm $pin_name]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e12
  foreach leaf [leaf_buffers $root] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set target $root
  if {$best ne ""} {
    set target [[$best findITerm A] getNet]
  }
  $iterm connect $target
  puts "clock: $inst_name/$pin_name on [$target getName]"
}
close $record

# Time with the built tree: port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_clock_skew

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
