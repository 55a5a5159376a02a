# Floorplan and scan check of the placed design

set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read a setting of the flow configuration
proc setting {name} {
  set file [open $::env(CONFIG)]
  set text [read $file]
  close $file
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*)$" $text -> value]} {
    error "no setting $name in $::env(CONFIG)"
  }
  return [string trim $value]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Give the net that an instance drives
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Starting utilization, synthesized cells and macros over the L
puts "check: synthesized area from $::env(SYNTH_DB)"
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SYNTH_DB)
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

puts "check: placed design $::env(DB)"
read_db $::env(DB)
set block [ord::get_db_block]
set side [microns [[$block getDieArea] xMax]]
set quarter [expr {$side / 2.0}]
set l_area [expr {0.75 * $side * $side}]
set target [setting TARGET_UTILIZATION]
set utilization [expr {100.0 * $synth_area / $l_area}]
puts [format "check: L of %.0f um2 in a %.2f um square, starting utilization %.1f%% (target %s%%)" \
  $l_area $side $utilization $target]
if {abs($utilization - $target) > 1.0} {
  fail [format "starting utilization %.1f%% is not within 1 point of %s%%" $utilization $target]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    set placed_area [expr {$placed_area + [area_of $inst]}]
  }
}
puts [format "check: placed utilization %.1f%% over the L" [expr {100.0 * $placed_area / $l_area}]]

# The notch: no rows, a placement blockage over it, and the die an L
set die_points [[$block getDieAreaPolygon] getPoints]
if {[$die_points size] != 7 && [$die_points size] != 6} {
  fail "the die outline has [$die_points size] points, not an L"
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box xMax]] > $quarter && [microns [$box yMax]] > $quarter} {
    fail "row [$row getName] reaches into the notch"
  }
}
set notch_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[microns [$box xMin]] <= $quarter && [microns [$box yMin]] <= $quarter \
      && [microns [$box xMax]] >= $side && [microns [$box yMax]] >= $side} {
    set notch_blocked 1
  }
}
if {!$notch_blocked} {
  fail "no placement blockage covers the notch"
}

# Keep-outs: rows stay 2 um from every macro; each macro's pins face at least 14 um of logic
puts "check: macros and keep-outs"
set halo 2.0
set min_channel 14.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[microns [$row_box xMin]] < $x1 + $halo - 0.01 && [microns [$row_box xMax]] > $x0 - $halo + 0.01 \
        && [microns [$row_box yMin]] < $y1 + $halo - 0.01 && [microns [$row_box yMax]] > $y0 - $halo + 0.01} {
      fail "row [$row getName] lies within $halo um of macro [$inst getName]"
      break
    }
  }

  # Measure the free width in front of the pin edge: west for R0, east for MY
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "macro [$inst getName] has orientation $orient"
    continue
  }
  set pin_x [expr {$orient eq "R0" ? $x0 : $x1}]
  set free [expr {$orient eq "R0" ? $pin_x : $side - $pin_x}]
  if {$orient eq "MY" && $y1 > $quarter} {
    set free [expr {$quarter - $pin_x}]
  }
  foreach other $macros {
    set them [$other getBBox]
    if {$other eq $inst || [microns [$them yMin]] >= $y1 || [microns [$them yMax]] <= $y0} {
      continue
    }
    if {$orient eq "R0" && [microns [$them xMax]] <= $pin_x + 0.01} {
      set free [expr {min($free, $pin_x - [microns [$them xMax]])}]
    }
    if {$orient eq "MY" && [microns [$them xMin]] >= $pin_x - 0.01} {
      set free [expr {min($free, [microns [$them xMin]] - $pin_x)}]
    }
  }
  puts [format "check: %-40s %s, %.1f um free before its pins" [$inst getName] $orient $free]
  if {$free < $min_channel} {
    fail [format "macro %s faces its pins to %.1f um, under %.0f um" [$inst getName] $free $min_channel]
  }
}

# Pin sides and layers
puts "check: pins"
proc edge_of {box} {
  global side quarter
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  if {$x0 < 0.01} {
    return [expr {$y1 <= $quarter ? "west_lower" : "west_upper"}]
  }
  if {$y0 < 0.01} {
    return south
  }
  if {abs($y1 - $quarter) < 0.01 && $x0 >= $quarter} {
    return notch
  }
  return elsewhere
}
set pin_count 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  switch -glob $name {
    vtx_* {set want {west_lower {M4 M6}}}
    st_* {set want {west_upper {M4 M6}}}
    out_* {set want {notch {M5 M7}}}
    default {set want {south {M5 M7}}}
  }
  lassign $want edge layers
  set pins [$term getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set found [edge_of $box]
      if {$found ne $edge || $layer ni $layers} {
        fail "port $name is on $layer at the $found edge, not on [join $layers /] at the $edge edge"
      }
    }
  }
  incr pin_count
}
puts "check: $pin_count ports"

# Routing layers: signals on M2 to M7, the supply mesh on M8 and M9
puts "check: routing layers"
if {[setting MIN_ROUTING_LAYER] ne "M2" || [setting MAX_ROUTING_LAYER] ne "M7"} {
  fail "the flow routes signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], not M2 to M7"
}
set tech [[ord::get_db] getTech]
set max_layer [$block getMaxRoutingLayer]
if {$max_layer > 0 && $max_layer > [[$tech findLayer M7] getRoutingLevel]} {
  fail "the database routes signals above M7"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer {M8 M9} {
      if {[$wire getLength] > 0 && [string first $layer [$wire getRawWireData]] >= 0} {
        fail "signal net [$net getName] is routed on $layer"
      }
    }
  }
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  foreach layer {M8 M9} {
    set straps 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
          incr straps
        }
      }
    }
    if {$straps == 0} {
      fail "$supply has no straps on $layer"
    }
  }
}

# Scan chains: trace each from its scan input to its scan output
puts "check: scan chains"
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set axi_gate ""
foreach inst [$block getInsts] {
  if {[string match *u_axi_clock_gate* [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
    set axi_gate $inst
  }
}
if {$axi_gate eq ""} {
  fail "no clock gate u_axi_clock_gate"
}

# Follow a clock pin back through buffers and inverters to the gate that drives it
proc clock_source {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

# Find the scan inputs and ports that a net reaches, through buffers only
proc scan_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach term [$current getBTerms] {
      lappend ports [$term getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[is_buffer $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return [list $flops $ports]
}

set lengths {}
set axi_chains {}
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  set chain_axi 0
  set ports {}
  while {$net ne "NULL"} {
    lassign [scan_loads $net] flops ports
    if {[llength $flops] > 1} {
      fail "chain $index forks into [llength $flops] scan inputs after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    if {[llength $flops] == 0} {
      break
    }
    set next [lindex $flops 0]
    set name [$next getName]
    if {[dict get $scan_flops $name]} {
      fail "flop $name is on two chains"
      break
    }
    dict set scan_flops $name 1
    incr length
    set last $next
    if {$axi_gate ne "" && [clock_source [$next findITerm CLK]] eq $axi_gate} {
      incr chain_axi
    }
    set net [[$next findITerm QN] getNet]
  }
  if {"scan_out\[$index\]" ni $ports} {
    fail "chain $index does not reach scan_out\[$index\]"
  }
  if {$last ne "" && [regexp -nocase {sync} [$last getName]]} {
    fail "chain $index ends on [$last getName], a synchronizer stage"
  }
  puts "check: chain $index, $length flops, $chain_axi of them in the AXI domain"
  lappend lengths $length
  if {$chain_axi > 0} {
    lappend axi_chains $index
  }
}
set missing 0
dict for {name on_chain} $scan_flops {
  if {!$on_chain} {
    incr missing
  }
}
if {$missing > 0} {
  fail "$missing scan flops are on no chain"
}
if {[llength $axi_chains] != 1} {
  fail "the AXI domain's flops are on chains $axi_chains, not on one"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$shortest == 0 || $longest > 1.1 * $shortest + 1} {
  fail "chain lengths run from $shortest to $longest, more than 10% apart"
}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match ASYNC* $master]} {
    incr plain
    puts "check: plain flop [$inst getName] ($master)"
  }
}

if {$failures > 0} {
  puts "check: $failures failures"
  exit 1
}
puts "check: pass"
