# ECO share of added and resized instances

set check "eco change"
source [file join [file dirname [info script]] eco_common.tcl]

# Give each instance's master by name, physical-only cells aside
proc masters {path} {
  set block [open_block $path]
  set masters {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    dict set masters [$inst getName] $master
  }
  odb::dbDatabase_destroy [$block getDataBase]
  return $masters
}

set limit [input ECO_CHANGE_MAX_PCT]

# Read both databases
puts "eco change: base [input BASE_DB]"
set base [masters $::env(BASE_DB)]
puts "eco change: ECO [input ECO_DB]"
set eco [masters $::env(ECO_DB)]
puts "eco change: tap, filler and decap cells are left out of both counts"
if {[dict size $base] == 0} {
  abort "the base has no instances"
}

# Sort the ECO's instances against the base's
set added {}
set resized {}
set removed 0
dict for {name master} $eco {
  if {![dict exists $base $name]} {
    dict incr added $master
  } elseif {[dict get $base $name] ne $master} {
    dict incr resized "[dict get $base $name] to $master"
  }
}
dict for {name master} $base {
  if {![dict exists $eco $name]} {
    incr removed
  }
}

# Sum the changes and list them by master
proc total {counts} {
  set sum 0
  foreach count [dict values $counts] {
    incr sum $count
  }
  return $sum
}
set added_count [total $added]
set resized_count [total $resized]
foreach {label counts} [list added $added resized $resized] {
  foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts "eco change: $label $count $master"
  }
}
puts "eco change: $added_count added, $resized_count resized, $removed removed"

# Hold the share to its limit
set changed [expr {$added_count + $resized_count}]
set share [expr {100.0 * $changed / [dict size $base]}]
puts [format "eco change: %d of %d base instances added or resized (%.2f%%), limit %s%%" \
  $changed [dict size $base] $share $limit]
if {$share > $limit} {
  puts "eco change: FAIL"
  exit 1
}
puts "eco change: PASS"
