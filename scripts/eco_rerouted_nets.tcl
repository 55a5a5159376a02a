# Nets that the ECO rerouted

set check "eco reroute"
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] wire_pieces.tcl]

# Give each signal net's drawn pieces, pins, type and non-default rule, by name
proc routes {path} {
  puts "eco reroute: decoding the wires of $path"
  set block [open_block $path]
  set routes {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set rule [$net getNonDefaultRule]
    dict set routes [$net getName] [list \
      [expr {$wire eq "NULL" ? {} : [wire_pieces $wire]}] \
      [lsort $pins] \
      [$net getSigType] \
      [expr {$rule eq "NULL" ? "NULL" : [$rule getName]}]]
  }
  odb::dbDatabase_destroy [$block getDataBase]
  return $routes
}

# Read both databases
set base_path [input BASE_DB]
set eco_path [input ECO_DB]
set base [routes $base_path]
puts "eco reroute: base $base_path, [dict size $base] signal nets"
set eco [routes $eco_path]
puts "eco reroute: ECO $eco_path, [dict size $eco] signal nets"

# Hold every clock net of the base to its pieces and non-default rule, since the clock tree is
# frozen. A clock net missing from the ECO fails too.
set clock_nets 0
set clock_changed {}
dict for {name route} $base {
  lassign $route base_pieces base_pins type base_rule
  if {$type ne "CLOCK"} {
    continue
  }
  incr clock_nets
  if {![dict exists $eco $name]} {
    lappend clock_changed "$name: [llength $base_pieces] pieces before, missing in the ECO"
    continue
  }
  set pieces [lindex [dict get $eco $name] 0]
  set rule [lindex [dict get $eco $name] 3]
  if {$pieces ne $base_pieces || $rule ne $base_rule} {
    lappend clock_changed [format "%s: %d pieces before, %d after, rule %s before, %s after" \
      $name [llength $base_pieces] [llength $pieces] $base_rule $rule]
  }
}
if {$clock_nets == 0} {
  abort "the base holds no clock net"
}
puts "eco reroute: $clock_nets clock nets of the base compared, [llength $clock_changed] differ"

# Count the data nets without a limit, because the detailed router may move a neighbour's wire
# to clear a violation
set routed 0
set new 0
set changed 0
set pins_changed 0
set kept 0
set data_pins_changed 0
set neighbours 0
set unrouted {}
dict for {name route} $eco {
  lassign $route pieces pins
  if {[llength $pieces] == 0} {
    if {[llength $pins] > 1} {
      lappend unrouted $name
    }
    continue
  }
  incr routed
  if {![dict exists $base $name]} {
    incr new
    continue
  }
  lassign [dict get $base $name] base_pieces base_pins base_type
  set is_data [expr {$base_type ne "CLOCK"}]
  if {$base_pins ne $pins} {
    incr pins_changed
    if {$is_data} {
      incr data_pins_changed
    }
  }
  if {$base_pieces eq $pieces} {
    incr kept
  } else {
    incr changed
    if {$is_data && $base_pins eq $pins} {
      incr neighbours
    }
  }
}
if {$routed == 0} {
  abort "the ECO holds no routed signal net"
}
set removed 0
dict for {name route} $base {
  if {![dict exists $eco $name]} {
    incr removed
  }
}

# Report the counts
puts "eco reroute: $routed routed signal nets in the ECO: $new new, $changed of the base's rerouted, $kept kept as they were"
puts "eco reroute: $pins_changed of the base's nets have other pins, $removed of its nets are gone"
puts [format "eco reroute: %d nets rerouted or new, %.1f%% of the ECO's routed signal nets" \
  [expr {$new + $changed}] [expr {100.0 * ($new + $changed) / $routed}]]
puts "eco reroute: [expr {$new + $data_pins_changed}] nets changed by the ECO: $new new, $data_pins_changed with other pins"
puts "eco reroute: $neighbours neighbours rerouted by the detailed router, data nets with the base's pins and another wire"

# Judge the unrouted and clock nets
set failures {}
if {[llength $unrouted] > 0} {
  puts "eco reroute: [llength $unrouted] nets with more than one pin have no wire: [lrange $unrouted 0 9]"
  lappend failures "unrouted nets in the ECO"
}
if {[llength $clock_changed] > 0} {
  puts "eco reroute: [llength $clock_changed] of $clock_nets clock nets differ from the base"
  foreach entry [lrange $clock_changed 0 9] {
    puts "eco reroute:   $entry"
  }
  if {[llength $clock_changed] > 10} {
    puts "eco reroute:   and [expr {[llength $clock_changed] - 10}] more"
  }
  lappend failures "clock nets changed"
} else {
  puts "eco reroute: $clock_nets of $clock_nets clock nets keep the base's wires"
}
if {[llength $failures] > 0} {
  abort [join $failures ", "]
}
puts "eco reroute: PASS"
