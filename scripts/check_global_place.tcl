# Constraint, macro and supply check after global placement

set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Load the slow corner and the placed database
puts "check: reading Liberty and $::env(DB)"
source $platform/liberty_suppressions.tcl
foreach vt {L R} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(DB)
set block [ord::get_db_block]

# Refuse any SDC query pattern that matches nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        set patterns $word
      }
    }
    if {"-quiet" ni $options} {
      foreach pattern $patterns {
        if {[llength [checked_COMMAND {*}$options -quiet $pattern]] == 0} {
          fail "sdc: COMMAND $pattern matches nothing"
        }
      }
    }
    return [checked_COMMAND {*}$args]
  }]
}
puts "check: reading $::env(SDC)"
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "sdc: reading stopped: $message"
}

# Every endpoint, register and output constrained; the resets have a bound instead of an input delay
puts "check: constrained endpoints"
set no_input_delay 0
set no_output_delay 1
set multiple_clock 1
set no_clock 1
set unconstrained_endpoints 1
set loops 1
set generated_clocks 1
foreach error [sta::check_timing_cmd $no_input_delay $no_output_delay $multiple_clock $no_clock \
    $unconstrained_endpoints $loops $generated_clocks] {
  fail "sdc: [lindex $error 0]"
  foreach object [lrange [lindex $error 1] 0 9] {
    puts "  $object"
  }
}

# Macros fixed, inside the L, apart from each other and on the row grid
puts "check: macros"
set die [$block getDieArea]
set side [$die xMax]
set quarter [expr {$side / 2}]
set row_pitch [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $side || [$box yMax] > $side} {
    fail "macro $name lies outside the die"
  }
  if {[$box xMax] > $quarter && [$box yMax] > $quarter} {
    fail "macro $name reaches into the notch"
  }
  if {[$box yMin] % $row_pitch != 0} {
    fail "macro $name is off the 2.16 um row grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst} {
      break
    }
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "check: [llength $macros] macros"
if {[llength $macros] != 17} {
  fail "the design has [llength $macros] macros, not 17"
}

# Every supply pin on its net, and each supply net in one piece
puts "check: supplies"
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
    }
  }
}
if {$floating > 0} {
  fail "$floating supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "grid: $net is not in one piece: $message"
  }
}

if {$failures > 0} {
  puts "check: $failures failures"
  exit 1
}
puts "check: pass"
