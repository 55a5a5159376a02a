# Frozen flops, macros and clock tree across the ECO

set check "eco frozen"
source [file join [file dirname [info script]] eco_common.tcl]

set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc has_clock_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Give a location in um, with its orientation
proc place {location orient} {
  lassign $location x y
  return [format "(%.3f, %.3f) %s" [expr {double($x) / $::units}] [expr {double($y) / $::units}] $orient]
}

# Trace the clock nets forward from the clock ports, through buffers, inverters and clock gates,
# to the clock pins of flops, latches and macros. Give each net's pins, and the tree's cells.
proc clock_tree {block ports} {
  set nets {}
  set cells {}
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      abort "no clock port $port"
    }
    lappend queue [$bterm getNet]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    set pins {}
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set mterm [$iterm getMTerm]
      lappend pins "[$inst getName]/[$mterm getName]"
      if {![$iterm isInputSignal] || [$master isBlock]} {
        continue
      }
      # Stop at a register's clock pin, and where the clock reaches a register's data pin
      set clock_pin [expr {[$mterm getSigType] eq "CLOCK"}]
      if {$clock_pin && ![regexp {^ICG} [$master getName]]} {
        continue
      }
      if {!$clock_pin && [has_clock_pin $master]} {
        continue
      }
      dict set cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    dict set nets [$net getName] [lsort $pins]
    lappend queue {*}$next
  }
  return [list $nets [dict keys $cells]]
}

# Give the frozen cells of a block: flops, latches, clock gates, macros and the clock tree's cells
proc frozen_cells {block tree_cells} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[has_clock_pin $master]} {
      set kind register
    } elseif {[lsearch -exact -sorted $tree_cells [$inst getName]] >= 0} {
      set kind clock
    } else {
      continue
    }
    dict set cells [$inst getName] [list $kind [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

set ports [input ECO_CLOCK_PORTS]

# Read the base's frozen cells and clock nets
puts "eco frozen: base [input BASE_DB]"
set block [open_block $::env(BASE_DB)]
set units [$block getDbUnitsPerMicron]
lassign [clock_tree $block $ports] base_nets base_tree
set base_cells [frozen_cells $block [lsort $base_tree]]
set counts {macro 0 register 0 clock 0}
foreach cell [dict values $base_cells] {
  dict incr counts [lindex $cell 0]
}
puts [format "eco frozen: base has %d macros, %d flops, latches and clock gates, %d clock buffers and inverters on %d clock nets" \
  [dict get $counts macro] [dict get $counts register] [dict get $counts clock] [dict size $base_nets]]
if {[dict get $counts register] == 0 || [dict size $base_nets] == 0} {
  abort "no registers or clock nets found in the base"
}

# Read the ECO's
puts "eco frozen: ECO [input ECO_DB]"
set block [open_block $::env(ECO_DB)]
lassign [clock_tree $block $ports] eco_nets eco_tree
set eco_cells [frozen_cells $block [lsort $eco_tree]]

# Compare each frozen cell's master, place and orientation
set changed_cells 0
dict for {name cell} $base_cells {
  lassign $cell kind master location orient
  if {![dict exists $eco_cells $name]} {
    fail "$kind $name ($master) is removed[expr {$kind eq "clock" ? " or no longer on the clock tree" : ""}]"
    incr changed_cells
    continue
  }
  lassign [dict get $eco_cells $name] eco_kind eco_master eco_location eco_orient
  set changed 0
  if {$eco_master ne $master} {
    fail "$kind $name is resized from $master to $eco_master"
    set changed 1
  }
  if {$eco_location ne $location || $eco_orient ne $orient} {
    fail "$kind $name is moved from [place $location $orient] to [place $eco_location $eco_orient]"
    set changed 1
  }
  incr changed_cells $changed
}
dict for {name cell} $eco_cells {
  if {![dict exists $base_cells $name]} {
    fail "[lindex $cell 0] $name ([lindex $cell 1]) is added"
    incr changed_cells
  }
}

# Compare the pins of each clock net
set changed_nets 0
dict for {net pins} $base_nets {
  if {![dict exists $eco_nets $net]} {
    fail "clock net $net is removed or no longer on the clock tree"
    incr changed_nets
  } elseif {[dict get $eco_nets $net] ne $pins} {
    set before [dict get $base_nets $net]
    set after [dict get $eco_nets $net]
    set lost [llength [lmap pin $before {if {$pin in $after} continue; set pin}]]
    set gained [lmap pin $after {if {$pin in $before} continue; set pin}]
    fail "clock net $net differs in its pins, $lost gone and [llength $gained] new ([join [lrange $gained 0 2] {, }])"
    incr changed_nets
  }
}
dict for {net pins} $eco_nets {
  if {![dict exists $base_nets $net]} {
    fail "clock net $net is added"
    incr changed_nets
  }
}

puts [format "eco frozen: %d of %d frozen cells and %d of %d clock nets changed, limit 0" \
  $changed_cells [dict size $base_cells] $changed_nets [dict size $base_nets]]
if {$::failures > 0} {
  puts "eco frozen: FAIL"
  exit 1
}
puts "eco frozen: PASS"
