# Nets that the ECO rerouted: signal nets whose routed shapes differ between the base and the ECO
#
# Each signal net's wire is decoded into the set of its drawn pieces (scripts/wire_pieces.tcl), so
# that two wires with the same set count as the same route, however the database encodes them. The
# count takes in the ECO's new nets and the base's nets whose shapes changed, and gives the nets
# whose pins changed (the ones that the repair had to clear) beside it. It has no limit: the
# detailed router may move a neighbour's wire to clear a violation. It fails when a database can't
# be read, holds no routed net, or when a wire can't be decoded.
#
# Inputs (environment): BASE_DB, ECO_DB.

set check "eco reroute"
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] wire_pieces.tcl]

# Each routed signal net's pieces and its pins, by name
proc routes {path} {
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
    dict set routes [$net getName] [list [expr {$wire eq "NULL" ? {} : [wire_pieces $wire]}] [lsort $pins]]
  }
  odb::dbDatabase_destroy [$block getDataBase]
  return $routes
}

set base [routes [input BASE_DB]]
set eco [routes [input ECO_DB]]
puts "eco reroute: base [input BASE_DB], [dict size $base] signal nets"
puts "eco reroute: ECO [input ECO_DB], [dict size $eco] signal nets"

set routed 0
set new 0
set changed 0
set pins_changed 0
set kept 0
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
  lassign [dict get $base $name] base_pieces base_pins
  if {$base_pins ne $pins} {
    incr pins_changed
  }
  if {$base_pieces eq $pieces} {
    incr kept
  } else {
    incr changed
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
puts "eco reroute: $routed routed signal nets in the ECO: $new new, $changed of the base's rerouted, $kept kept as they were"
puts "eco reroute: $pins_changed of the base's nets have other pins, $removed of its nets are gone"
puts [format "eco reroute: %d nets rerouted or new, %.1f%% of the ECO's routed signal nets" \
  [expr {$new + $changed}] [expr {100.0 * ($new + $changed) / $routed}]]
if {[llength $unrouted] > 0} {
  puts "eco reroute: [llength $unrouted] nets with more than one pin have no wire: [lrange $unrouted 0 9]"
  abort "unrouted nets in the ECO"
}
puts "eco reroute: PASS"
