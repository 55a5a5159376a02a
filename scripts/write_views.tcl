# Hand-off views of the block

set view $::env(VIEW)
set out $::env(OUT)

# Read the corner's Liberty, the platform's and the macros'
proc read_corner_liberty {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  set corner $::env(CORNER)
  puts "views: reading the $corner Liberty"
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}

# Masters that hold no logic: taps, fillers and decaps have supply pins only
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {!$signal} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# Split the die's rectilinear outline into rectangles, one band of y at a time
proc outline_rectangles {block} {
  set points [[$block getDieAreaPolygon] getPoints]
  set count [$points size]
  set corners {}
  for {set i 0} {$i < $count} {incr i} {
    set point [$points get $i]
    lappend corners [list [$point getX] [$point getY]]
  }
  set levels [lsort -integer -unique [lmap corner $corners {lindex $corner 1}]]
  set rectangles {}
  foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $corners $i] x1 y1
      lassign [lindex $corners [expr {($i + 1) % $count}]] x2 y2
      if {$x1 == $x2 && ($y1 - $middle) * ($y2 - $middle) < 0} {
        lappend crossings $x1
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend rectangles [list $left $low $right $high]
    }
  }
  return $rectangles
}

proc lef_rect {block box} {
  set scale [$block getDbUnitsPerMicron]
  lassign $box x1 y1 x2 y2
  return [format "        RECT  %.3f %.3f %.3f %.3f ;" \
    [expr {double($x1) / $scale}] [expr {double($y1) / $scale}] \
    [expr {double($x2) / $scale}] [expr {double($y2) / $scale}]]
}

puts "views: reading $::env(DB)"
if {$view eq "lib" || ($view eq "spef" && $::env(PARASITICS) eq "placement")} {
  read_corner_liberty
}
read_db $::env(DB)
set block [ord::get_db_block]

switch $view {
  reference {
    # List the ports and count the cells, as the checks expect them
    set file [open $out w]
    foreach name [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
      set bterm [$block findBTerm $name]
      puts $file "port $name [$bterm getIoType] [$bterm getSigType]"
    }
    set physical [physical_only_masters]
    set counts {logic 0 physical 0}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] in $physical} {
        dict incr counts physical
      } else {
        dict incr counts logic
      }
    }
    puts $file "instances [dict get $counts logic] [dict get $counts physical]"

    # Record the die's corners in microns, without the polygon's closing point
    set points [[$block getDieAreaPolygon] getPoints]
    set scale [$block getDbUnitsPerMicron]
    set corners {}
    for {set i 0} {$i < [$points size]} {incr i} {
      set point [$points get $i]
      set corner [format "%.3f %.3f" [expr {double([$point getX]) / $scale}] [expr {double([$point getY]) / $scale}]]
      if {$i == 0 || $corner ne [lindex $corners 0]} {
        lappend corners $corner
      }
    }
    puts $file "outline [join $corners]"
    close $file
    puts "views: [llength [$block getBTerms]] ports, [dict get $counts logic] logic and\
      [dict get $counts physical] physical-only instances"
    puts "views: die outline with [llength $corners] corners: [join $corners {, }]"
  }

  lef {
    # Write the abstract, then replace its supply pins and obstructions
    write_abstract_lef -bloat_occupied_layers $out.abstract
    set supply_layers {M8 M9}
    set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
    set supplies {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supplies [$bterm getName] [$bterm getSigType]
      }
    }

    # Keep the header and the signal pins
    set lines [split [read [set file [open $out.abstract]]] \n]
    close $file
    set kept {}
    set skip 0
    foreach line $lines {
      if {[regexp {^  PIN (\S+)} $line -> name] && [dict exists $supplies $name]} {
        set skip 1
      } elseif {[regexp {^  OBS} $line]} {
        set skip 1
      }
      if {!$skip} {
        lappend kept $line
      }
      if {$skip && ([regexp {^  END (\S+)} $line -> name] || $line eq "  END")} {
        set skip 0
      }
    }
    set tail_index [lsearch -exact $kept "END [$block getName]"]
    if {$tail_index < 0} {
      puts "views: FAIL the abstract has no end of its macro"
      exit 1
    }
    set header [lrange $kept 0 [expr {$tail_index - 1}]]
    set tail [lrange $kept $tail_index end]

    # Supply pins from the grid's own straps on the top layers
    set file [open $out w]
    puts $file [join $header \n]
    dict for {name use} $supplies {
      puts $file "  PIN $name"
      puts $file "    DIRECTION INOUT ;"
      puts $file "    USE $use ;"
      puts $file "    PORT"
      foreach layer $supply_layers {
        set boxes {}
        foreach swire [[$block findNet $name] getSWires] {
          foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
              lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
        if {![llength $boxes]} {
          continue
        }
        puts $file "      LAYER $layer ;"
        foreach box $boxes {
          puts $file [lef_rect $block $box]
        }
        puts "views: $name has [llength $boxes] straps on $layer"
      }
      puts $file "    END"
      puts $file "  END $name"
    }

    # Obstruct the signal layers over the L only, since write_abstract_lef covers the whole
    # bounding square and the notch belongs to the chip
    puts $file "  OBS"
    foreach layer $obstruction_layers {
      puts $file "    LAYER $layer ;"
      foreach box [outline_rectangles $block] {
        puts $file [lef_rect $block $box]
      }
    }
    puts $file "  END"
    puts $file [join $tail \n]
    close $file
    file delete $out.abstract
  }

  netlist {
    write_verilog -remove_cells [physical_only_masters] $out
  }

  netlist_pg {
    write_verilog -include_pwr_gnd $out
  }

  spef {
    # Extract the routed wires, or estimate them on a database that has none
    if {$::env(PARASITICS) eq "placement"} {
      puts "views: estimating placement parasitics, since the database is not routed"
      source $::env(PLATFORM_DIR)/setRC.tcl
      source flow/cts.tcl
      estimate_parasitics -placement -spef_file $out
    } else {
      set routed 0
      foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
          incr routed
        }
      }
      if {!$routed} {
        puts "views: FAIL $::env(DB) holds no routed wires to extract"
        exit 1
      }
      puts "views: extracting $routed routed nets with $::env(RCX_RULES)"
      define_process_corner -ext_model_index 0 $::env(CORNER)
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      write_spef $out
    }
  }

  lib {
    # Time one corner from its own SPEF, with the built tree
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name medellin_ge_$::env(SUFFIX) -cell_name medellin_ge $out
  }

  default {
    puts "views: FAIL unknown view $view"
    exit 1
  }
}
puts "views: wrote $out"
