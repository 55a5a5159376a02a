# Size, threshold, utilization and clock check

set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Stop at once when the check can't run
proc abort {message} {
  puts "physical: $message"
  puts "physical: FAIL"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort "$name is not set"
  }
  return $::env($name)
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Read a setting of the flow configuration
proc setting {name} {
  set file [open [input CONFIG]]
  set text [read $file]
  close $file
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*)$" $text -> value]} {
    abort "no setting $name in [input CONFIG]"
  }
  return [string trim $value]
}

# Name the clock of a register clock pin. Behind the AXI clock gate both clk and the generated axi_clk
# arrive, and the register belongs to axi_clk.
proc own_clock {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    if {[get_property $clock is_generated]} {
      return [get_name $clock]
    }
    lappend names [get_name $clock]
  }
  return [lindex $names 0]
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [get_property $inst ref_name]]
}

# Give the latest rising clock arrival at a pin, or stop when the timer has none
proc arrival_of {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    abort "unparsed report: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

set cells_limit [input CHECK_CELLS]
set cells_tolerance [input CHECK_CELLS_TOLERANCE_PCT]
set slvt_limit [input CHECK_SLVT_MAX_PCT]
set utilization_limit [input CHECK_UTILIZATION_PCT]
set utilization_tolerance [input CHECK_UTILIZATION_TOLERANCE_PCT]
foreach name {DB SYNTH_DB CONFIG SDC} {
  if {![file readable [input $name]]} {
    abort "missing file [input $name]"
  }
}

# Hold the flow's sizing to the specification's starting utilization
set target [setting TARGET_UTILIZATION]
if {$target != $utilization_limit} {
  fail "the flow sizes the outline at $target%, not at the specification's $utilization_limit%"
}

# Sum the synthesized cells and macros
puts "physical: synthesized area from $::env(SYNTH_DB)"
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SYNTH_DB)
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
odb::dbDatabase_destroy $synth_db

# Read the database, then the slow corner's libraries of the threshold flavours that it uses
puts "physical: reading $::env(DB)"
read_db $::env(DB)
set block [ord::get_db_block]
set platform $::env(FLOW_HOME)/platforms/asap7
set flavours {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour] && $flavour ni $flavours} {
    lappend flavours $flavour
  }
}
puts "physical: reading Liberty of flavours [join $flavours {, }]"
source $platform/liberty_suppressions.tcl
foreach vt $flavours {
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

# Count placed cells by flavour; taps, fill and decap are not cells of the design
set cells 0
set slvt 0
set unplaced 0
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$cells == 0} {
  abort "no cells in $::env(DB)"
}
if {$unplaced > 0} {
  fail "$unplaced cells are not placed"
}

# Cell count against the specification's figure
set distance [expr {100.0 * ($cells - $cells_limit) / $cells_limit}]
puts [format "physical: %d placed cells and %d macros, %+.1f%% from %d" $cells $macros $distance $cells_limit]
if {abs($distance) > $cells_tolerance} {
  fail [format "%d cells are %+.1f%% from %d, outside +/-%s%%" $cells $distance $cells_limit $cells_tolerance]
}

# SLVT share
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "physical: %d SLVT cells, %.1f%% of the cells (limit %s%%)" $slvt $slvt_share $slvt_limit]
if {$slvt_share > $slvt_limit} {
  fail [format "SLVT cells are %.1f%% of the cells, over %s%%" $slvt_share $slvt_limit]
}

# Utilization over the L, from the die polygon
set points [[$block getDieAreaPolygon] getPoints]
set twice_area 0.0
set count [$points size]
for {set index 0} {$index < $count} {incr index} {
  set here [$points get $index]
  set next [$points get [expr {($index + 1) % $count}]]
  set twice_area [expr {$twice_area + [microns [$here getX]] * [microns [$next getY]] \
    - [microns [$next getX]] * [microns [$here getY]]}]
}
set l_area [expr {abs($twice_area) / 2.0}]
if {$l_area <= 0.0} {
  abort "the die of $::env(DB) has no area"
}
set starting [expr {100.0 * $synth_area / $l_area}]
set current [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
puts [format "physical: die of %d points, %.0f um2" $count $l_area]
puts [format "physical: starting utilization %.1f%% (limit %s%% +/-%s), now %.1f%% (%.0f um2 cells, %.0f um2 macros)" \
  $starting $utilization_limit $utilization_tolerance $current $cell_area $macro_area]
if {abs($starting - $utilization_limit) > $utilization_tolerance} {
  fail [format "starting utilization %.1f%% is not within %s points of %s%%" $starting $utilization_tolerance \
    $utilization_limit]
}

# Clock figures need a built tree: the clock port then drives no register directly
set clock_port_net [[$block findBTerm clk] getNet]
if {$clock_port_net eq "NULL"} {
  abort "the clock port has no net"
}
set tree_built 1
foreach iterm [$clock_port_net getITerms] {
  if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
    set tree_built 0
    break
  }
}
if {!$tree_built} {
  puts "physical: no clock tree in this database, clock figures not reported"
} else {
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  set_propagated_clock [all_clocks]

  # Read the routed parasitics where the flow has extracted them
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} {
      abort "no parasitics in $::env(SPEF)"
    }
    puts "physical: clock tree found, timing at the slow corner with the parasitics of $::env(SPEF)"
    read_spef $::env(SPEF)
  } else {
    puts "physical: clock tree found, timing at the slow corner with placement parasitics"
    estimate_parasitics -placement
  }

  # Insertion delay and skew per clock over the register clock pins, and the macros' lead on the registers
  # (report only: the specification sets no limit on them)
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[is_flop [get_cells -of_objects $pin]] && [own_clock $pin] eq $name} {
        lappend arrivals [arrival_of $pin]
      }
    }
    if {[llength $arrivals] == 0} {
      abort "unparsed report: clock $name reaches no register"
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "physical: clock %-8s %d registers, insertion delay %.1f to %.1f ps, skew %.1f ps (report only)" \
      $name [llength $arrivals] $earliest $latest [expr {$latest - $earliest}]]
    set macro_arrivals {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [llength $pin] == 1 \
            && [lsearch -exact [lmap found [get_property $pin clocks] {get_name $found}] $name] >= 0} {
          lappend macro_arrivals [arrival_of $pin]
        }
      }
    }
    if {[llength $macro_arrivals] > 0} {
      set macro_mean [expr {[tcl::mathop::+ {*}$macro_arrivals] / [llength $macro_arrivals]}]
      puts [format "physical: clock %-8s %d macro clock pins, mean arrival %+.1f ps from the registers' mean (report only)" \
        $name [llength $macro_arrivals] [expr {$macro_mean - $mean}]]
    }
  }

  # Spread of the clock arrivals at the registers on port paths, by clock. Resets and scan ports are left out.
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(rst_n|axi_rst_n|scan_.*)$} [get_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![regexp {^scan_} [get_name $port]]} {
      lappend outputs $port
    }
  }
  set port_pins {}
  foreach path_end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint -path_delay max] {
    lappend port_pins [get_property $path_end endpoint]
  }
  foreach path_end [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 4 \
                      -unique_paths_to_endpoint -path_delay max] {
    lappend port_pins [get_property $path_end startpoint]
  }
  set port_registers {}
  foreach pin $port_pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {[is_flop $inst]} {
      dict set port_registers [get_full_name $inst] $inst
    }
  }
  set arrivals {}
  dict for {name inst} $port_registers {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin lib_pin_name] eq "CLK" && [own_clock $pin] ne ""} {
        dict lappend arrivals [own_clock $pin] [arrival_of $pin]
      }
    }
  }
  if {[dict size $arrivals] == 0} {
    abort "unparsed report: no port register has a clock arrival"
  }
  dict for {name values} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set worst [expr {max($high - $mean, $mean - $low)}]
    puts [format "physical: clock %-8s %d port registers, arrival %.1f to %.1f ps, mean %.1f, furthest %.1f ps from it (report only)" \
      $name [llength $values] $low $high $mean $worst]
  }
}

if {$failures > 0} {
  puts "physical: $failures failures"
  puts "physical: FAIL"
  exit 1
}
puts "physical: PASS"
