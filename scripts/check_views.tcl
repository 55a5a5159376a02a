# Read-back checks of the hand-off views

set view $::env(VIEW)
set file $::env(FILE)
set failures 0

proc fail {message} {
  puts "views: FAIL $message"
  incr ::failures
}

# Ports and cell counts of the database that the views came from
set ports {}
set supplies {}
set reference [open $::env(REFERENCE)]
foreach line [split [read $reference] \n] {
  if {[regexp {^port (\S+) (\S+) (\S+)$} $line -> name direction type]} {
    if {$type in {POWER GROUND}} {
      dict set supplies $name $type
    } else {
      dict set ports $name $direction
    }
  } elseif {[regexp {^instances (\d+) (\d+)$} $line -> logic physical]} {
    set instances [list $logic $physical]
  } elseif {[regexp {^outline (.*)$} $line -> coordinates]} {
    set outline $coordinates
  }
}
close $reference
if {![dict size $ports] || ![info exists instances] || ![info exists outline]} {
  fail "$::env(REFERENCE) lists no ports, no instance counts or no outline"
  exit 1
}
puts "views: checking $file against [dict size $ports] signal ports and [dict size $supplies] supplies"

proc read_corner_liberty {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib $::env([string toupper $::env(CORNER)]_LIB_FILES) {
    read_liberty $lib
  }
}

proc read_all_lefs {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# Compare the linked netlist's ports with the database's, supplies only where the file has them
proc check_block_ports {with_supplies} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    dict set found [$bterm getName] [$bterm getIoType]
  }
  dict for {name direction} $::ports {
    if {![dict exists $found $name]} {
      fail "port $name is missing"
    } elseif {[dict get $found $name] ne $direction} {
      fail "port $name is [dict get $found $name], not $direction"
    }
  }
  set expected [dict size $::ports]
  if {$with_supplies} {
    dict for {name type} $::supplies {
      if {![dict exists $found $name]} {
        fail "supply port $name is missing"
      }
    }
    incr expected [dict size $::supplies]
  }
  if {[dict size $found] != $expected} {
    fail "the netlist has [dict size $found] ports, not $expected"
  }
  return [llength [$block getInsts]]
}

proc arcs_of {arcs role} {
  if {![dict exists $arcs $role]} {
    return {}
  }
  return [lsort -unique [dict get $arcs $role]]
}

# A rectangle lies inside the outline when no edge of the outline runs through it and its centre
# is inside, by the count of edges crossed on the way to the east
proc inside_outline {corners x1 y1 x2 y2} {
  set centre_x [expr {($x1 + $x2) / 2.0}]
  set centre_y [expr {($y1 + $y2) / 2.0}]
  set crossed 0
  set count [llength $corners]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $corners $i] ax ay
    lassign [lindex $corners [expr {($i + 1) % $count}]] bx by
    if {$ax == $bx} {
      set low [expr {min($ay, $by)}]
      set high [expr {max($ay, $by)}]
      if {$ax > $x1 && $ax < $x2 && min($high, $y2) > max($low, $y1)} {
        return 0
      }
      if {$ax > $centre_x && $low <= $centre_y && $centre_y < $high} {
        incr crossed
      }
    } else {
      set low [expr {min($ax, $bx)}]
      set high [expr {max($ax, $bx)}]
      if {$ay > $y1 && $ay < $y2 && min($high, $x2) > max($low, $x1)} {
        return 0
      }
    }
  }
  return [expr {$crossed % 2}]
}

# Read a report that OpenSTA prints into a string
proc report_text {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

switch $view {
  lef {
    # Every port is a pin with shapes, and obstructions stay on the signal layers
    read_lef $::env(TECH_LEF)
    read_lef -library $file
    set master ""
    foreach lib [[ord::get_db] getLibs] {
      set candidate [$lib findMaster medellin_ge]
      if {$candidate ne "NULL"} {
        set master $candidate
      }
    }
    if {$master eq ""} {
      fail "no macro medellin_ge in $file"
      exit 1
    }
    set pins {}
    foreach mterm [$master getMTerms] {
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict incr layers [[$box getTechLayer] getName]
        }
      }
      dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] $layers]
    }
    dict for {name direction} $ports {
      if {![dict exists $pins $name]} {
        fail "port $name has no pin"
        continue
      }
      lassign [dict get $pins $name] io type layers
      if {$io ne $direction} {
        fail "pin $name is $io, not $direction"
      }
      if {![dict size $layers]} {
        fail "pin $name has no shape"
      }
    }
    dict for {name type} $supplies {
      if {![dict exists $pins $name]} {
        fail "supply $name has no pin"
        continue
      }
      lassign [dict get $pins $name] io use layers
      if {$use ne $type || ![dict exists $layers M9]} {
        fail "supply pin $name is $use with shapes on [dict keys $layers], not $type on M9"
      }
      puts "views: supply pin $name has [join [lmap {layer count} $layers {string cat "$count on $layer"}] {, }]"
    }
    set expected [expr {[dict size $ports] + [dict size $supplies]}]
    if {[dict size $pins] != $expected} {
      fail "the abstract has [dict size $pins] pins, not $expected"
    }
    set obstructed {}
    foreach box [$master getObstructions] {
      dict incr obstructed [[$box getTechLayer] getName]
    }
    dict for {layer count} $obstructed {
      if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
        fail "obstruction on $layer"
      }
    }
    if {[dict size $obstructed] != 7} {
      fail "obstructions on [dict keys $obstructed], not on M1 to M7"
    }
    puts "views: [dict size $pins] pins, obstructions on [lsort [dict keys $obstructed]]"

    # Take the database's outline into this session's units
    set scale [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set corners {}
    foreach {x y} $outline {
      lappend corners [list [expr {round($x * $scale)}] [expr {round($y * $scale)}]]
    }
    if {[llength $corners] != 6} {
      fail "the database's outline has [llength $corners] corners, not the six of an L"
    }
    set xs [lmap corner $corners {lindex $corner 0}]
    set ys [lmap corner $corners {lindex $corner 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set outline_area 0
    set count [llength $corners]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $corners $i] ax ay
      lassign [lindex $corners [expr {($i + 1) % $count}]] bx by
      incr outline_area [expr {$ax * $by - $bx * $ay}]
    }
    set outline_area [expr {abs($outline_area) / 2}]

    # Hold the size to the bounding square, since the technology LEF has no overlap layer to state the L
    if {[$master getWidth] != $width || [$master getHeight] != $height} {
      fail [format "the macro is %.3f by %.3f um, not the outline's bounding box of %.3f by %.3f um" \
        [expr {double([$master getWidth]) / $scale}] [expr {double([$master getHeight]) / $scale}] \
        [expr {double($width) / $scale}] [expr {double($height) / $scale}]]
    }

    # Keep every obstruction and pin shape out of the notch, and cover the L on each signal layer
    set covered {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![inside_outline $corners {*}$bounds]} {
        fail [format "obstruction on %s from (%.3f, %.3f) to (%.3f, %.3f) leaves the L" $layer \
          {*}[lmap value $bounds {expr {double($value) / $scale}}]]
      }
      dict incr covered $layer [expr {[$box getDX] * [$box getDY]}]
    }
    dict for {layer area} $covered {
      if {$area != $outline_area} {
        fail [format "obstructions on %s cover %.3f um2, not the outline's %.3f um2" $layer \
          [expr {double($area) / $scale / $scale}] [expr {double($outline_area) / $scale / $scale}]]
      }
    }
    set shapes 0
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          incr shapes
          set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {![inside_outline $corners {*}$bounds]} {
            fail [format "pin %s has a shape on %s from (%.3f, %.3f) to (%.3f, %.3f) outside the L" \
              [$mterm getName] [[$box getTechLayer] getName] {*}[lmap value $bounds {expr {double($value) / $scale}}]]
          }
        }
      }
    }
    puts [format "views: outline of %.3f um2 in a %.3f by %.3f um box, %d pin shapes checked against it" \
      [expr {double($outline_area) / $scale / $scale}] [expr {double($width) / $scale}] \
      [expr {double($height) / $scale}] $shapes]
  }

  lib {
    # Every port is a pin, and the vertex port has setup and hold arcs to clk
    read_liberty $file
    set cell [lindex [get_lib_cells -quiet */medellin_ge] 0]
    if {$cell eq ""} {
      fail "no cell medellin_ge in $file"
      exit 1
    }
    set pins {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          set bit [$members next]
          dict set pins [$bit name] [get_property $bit direction]
        }
        $members finish
      } else {
        dict set pins [$port name] [get_property $port direction]
      }
    }
    $iterator finish
    dict for {name direction} $ports {
      if {![dict exists $pins $name]} {
        fail "port $name has no pin"
      } elseif {[dict get $pins $name] ne [string tolower $direction]} {
        fail "pin $name is [dict get $pins $name], not $direction"
      }
    }
    dict for {name type} $supplies {
      if {![dict exists $pins $name]} {
        fail "supply $name has no pin"
      }
    }

    # Sort the arcs by role and pin
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
      set from [$arc_set from]
      if {$from ne "NULL"} {
        set from [$from name]
      }
      set to [[$arc_set to] name]
      dict lappend arcs [$arc_set role] $to
      if {[$arc_set role] in {setup hold} && $from ne "clk"} {
        fail "[$arc_set role] arc of $to is related to $from"
      }
    }
    foreach role {setup hold} {
      set checked [arcs_of $arcs $role]
      foreach name [dict keys $ports {vtx_*}] {
        if {[dict get $ports $name] eq "INPUT" && $name ni $checked} {
          fail "vertex input $name has no $role arc"
        }
      }
    }

    # Count the other ports' arcs
    set setup [arcs_of $arcs setup]
    set driven [arcs_of $arcs {Reg Clk to Q}]
    set inputs 0
    set outputs 0
    set unchecked {}
    set undriven {}
    dict for {name direction} $ports {
      if {$direction eq "INPUT"} {
        incr inputs
        if {$name ni $setup} {
          lappend unchecked $name
        }
      } elseif {$direction eq "OUTPUT"} {
        incr outputs
        if {$name ni $driven} {
          lappend undriven $name
        }
      }
    }
    puts "views: [expr {$inputs - [llength $unchecked]}] of $inputs inputs with a setup arc,\
      [expr {$outputs - [llength $undriven]}] of $outputs outputs with a clock-to-output arc"
    puts "views: inputs without a setup arc: $unchecked"
    puts "views: outputs without a clock-to-output arc: $undriven"
    if {![dict exists $arcs {max clock tree path}]} {
      fail "clk has no clock tree arc"
    }
  }

  netlist {
    # The logic netlist links to the cells, and the functional constraints read on it
    read_all_lefs
    read_corner_liberty
    read_verilog $file
    link_design medellin_ge
    set count [check_block_ports 0]
    if {$count != [lindex $instances 0]} {
      fail "the netlist has $count instances, not [lindex $instances 0]"
    }
    puts "views: $count instances linked"
    set ::clock_tree_built 1
    if {[catch {read_sdc $::env(SDC)} message]} {
      fail "$::env(SDC) does not read: $message"
    }
  }

  netlist_pg {
    # The netlist with supplies holds every cell, the physical-only ones too
    read_all_lefs
    read_corner_liberty
    read_verilog $file
    link_design medellin_ge
    set count [check_block_ports 1]
    set expected [expr {[lindex $instances 0] + [lindex $instances 1]}]
    if {$count != $expected} {
      fail "the netlist has $count instances, not $expected"
    }
    puts "views: $count instances linked"
    set ::clock_tree_built 1
    if {[catch {read_sdc $::env(SDC)} message]} {
      fail "$::env(SDC) does not read: $message"
    }
  }

  spef {
    # The parasitics annotate every driven net of the logic netlist
    read_all_lefs
    read_corner_liberty
    read_verilog $::env(NETLIST)
    link_design medellin_ge
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    read_spef $file
    set_propagated_clock [all_clocks]
    set text [report_text {report_parasitic_annotation -report_unannotated}]

    # Excuse drivers that reach no load: the tree's dummy loads and unused address bits
    set loose 0
    set missing {}
    set section ""
    foreach line [split $text \n] {
      if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
        dict set totals $section $count
        continue
      }
      set name [string trim $line]
      if {$name eq "" || $section eq ""} {
        continue
      }
      set driver [get_pins -quiet $name]
      if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
      } else {
        set driver [get_ports -quiet $name]
        set net [get_nets -quiet $name]
      }
      set loads {}
      if {$net ni {"" NULL}} {
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
          [get_ports -quiet -of_objects $net -filter "direction == output"]]
      }
      if {$section eq "unannotated" && $driver ne "" && ![llength $loads]} {
        incr loose
      } else {
        lappend missing "$section $name"
      }
    }
    if {![info exists totals] || [dict size $totals] != 2} {
      fail "the annotation report does not read"
    }
    puts "views: $loose unannotated drivers reach no load"
    foreach item [lrange $missing 0 19] {
      fail "$item driver"
    }
    if {[llength $missing] > 20} {
      fail "[expr {[llength $missing] - 20}] more drivers are not annotated"
    }
    foreach side {max min} {
      puts [format "views: worst %s slack %.1f ps on the hand-off netlist and SPEF" \
        [expr {$side eq "max" ? "setup" : "hold"}] [expr {1e12 * [sta::worst_slack_cmd $side]}]]
    }
  }

  default {
    fail "unknown view $view"
  }
}

if {$failures} {
  puts "views: $view check of $file failed with $failures misses"
  exit 1
}
puts "views: $view check of $file passed"
