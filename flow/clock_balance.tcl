# Clock gate and macro balancing

# List the nets of the tree from the clock port down, through buffers only
proc trunk_nets {} {
  set root [[[ord::get_db_block] findBTerm clk] getNet]
  set found [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

# List the clock sinks below a net, through buffers: registers, clock gates and macros
proc sinks_below {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        lappend sinks $iterm
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $sinks
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Drive the clock port's net from a buffer beside the port. The board's BUFx2 otherwise
# drives the wire to the tree's root in the middle of the die, with a 240 ps edge there.
proc buffer_clock_port {} {
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  set port_net [$port getNet]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [dbu 2])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [dbu 1])}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clkbuf_port]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_port]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
}

# Give a net's arrival at the slow corner: its driver's, or at the port its first load's
proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [sta_pin $iterm] arrival_max_rise]
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads [get_property [sta_pin $iterm] arrival_max_rise]
  }
  return [tcl::mathfunc::min {*}$loads]
}

proc is_gate {iterm} {
  return [string match ICG* [[[$iterm getInst] getMaster] getName]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Give the register clock pins behind a clock gate
proc gate_registers {gate} {
  set registers {}
  set output [[$gate getInst] findITerm GCLK]
  foreach sink [sinks_below [$output getNet]] {
    if {[[$sink getMTerm] getName] eq "CLK" && ![is_gate $sink]} {
      lappend registers $sink
    }
  }
  return $registers
}

# Give the register arrivals on the trunk, outside every clock gate
proc free_arrivals {} {
  set arrivals {}
  foreach sink [sinks_below [[[ord::get_db_block] findBTerm clk] getNet]] {
    if {[[$sink getMTerm] getName] eq "CLK" && ![is_gate $sink]} {
      lappend arrivals [get_property [sta_pin $sink] arrival_max_rise]
    }
  }
  return $arrivals
}

proc all_register_arrivals {} {
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [$pin instance]
    if {[string match ICG* [[$inst cell] name]] || [regexp {^fake} [[$inst cell] name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

# Give the Manhattan distance in microns from a pin to the nearest pin of a net
proc distance_to_net {iterm net} {
  set box [$iterm getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set best 1e12
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      set other_box [$other getBBox]
      set best [expr {min($best, abs([$other_box xCenter] - $x) + abs([$other_box yCenter] - $y))}]
    }
  }
  foreach bterm [$net getBTerms] {
    set other_box [$bterm getBBox]
    set best [expr {min($best, abs([$other_box xCenter] - $x) + abs([$other_box yCenter] - $y))}]
  }
  return [microns $best]
}

# Hang a clock pin on the trunk net whose arrival is nearest the target. Each micron of
# wire counts as the given cost in ps, so that a near net wins over a far one of about the
# same arrival.
proc hang_on_trunk {iterm target {cost_per_micron 0.4} {pattern .} {taken {}}} {
  set best ""
  set best_cost 1e12
  foreach net [trunk_nets] {
    if {![regexp $pattern [$net getName]]} {
      continue
    }
    set distance [distance_to_net $iterm $net]
    set cost [expr {abs([net_arrival $net] - $target) + $cost_per_micron * $distance}]
    if {[dict exists $taken [$net getName]]} {
      set cost [expr {$cost + [dict get $taken [$net getName]]}]
    }
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $best
  return $best
}

# Remove clock buffers left without a load, from the leaves up
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Report the spread of the register arrivals and the macros' lead
proc report_balance {label} {
  set registers [lsort -real [all_register_arrivals]]
  set register_mean [mean $registers]
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
        lappend macros [get_property [sta_pin $iterm] arrival_max_rise]
      }
    }
  }
  puts [format "clock: %s registers %d, arrival %.1f to %.1f ps, mean %.1f, spread %.1f" $label \
    [llength $registers] [lindex $registers 0] [lindex $registers end] $register_mean \
    [expr {[lindex $registers end] - [lindex $registers 0]}]]
  if {[llength $macros] > 0} {
    set macros [lsort -real $macros]
    puts [format "clock: %s macro clock pins %d, lead %.1f to %.1f ps, mean %.1f" $label [llength $macros] \
      [expr {$register_mean - [lindex $macros end]}] [expr {$register_mean - [lindex $macros 0]}] \
      [expr {$register_mean - [mean $macros]}]]
  }
}

# Move each clock gate to the trunk net that lines its registers up with the free ones
proc balance_gates {} {
  set free_mean [mean [free_arrivals]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gate [$inst findITerm CLK]
    set gate_arrival [get_property [sta_pin $gate] arrival_max_rise]
    set registers {}
    foreach register [gate_registers $gate] {
      lappend registers [get_property [sta_pin $register] arrival_max_rise]
    }
    set branch [expr {[mean $registers] - $gate_arrival}]
    set net [hang_on_trunk $gate [expr {$free_mean - $branch}]]
    puts [format "clock: %s, %d registers %.1f ps behind its pin, on %s at %.1f ps (target %.1f)" \
      [$inst getName] [llength $registers] $branch [$net getName] [net_arrival $net] [expr {$free_mean - $branch}]]
  }
}

# Give each macro a clock buffer beside its clock pins, and hang the buffer on the net of
# the macros' own branch of the tree that clocks the macro ahead of the registers. Only
# that branch's nets are taken (delay chains and buffers named for clk, not clk_regs), so
# that no register's branch is loaded. A macro clock pin loads 25 fF, and four of them hung
# straight on one chain buffer far away came 150 ps late, so the buffer carries the load.
proc hang_macros {lead} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set target [expr {[mean [all_register_arrivals]] - $lead}]

  # Place each buffer 3 um out from the macro's clock pins, and move the pins to it
  set buffers {}
  set index 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
        lappend pins $iterm
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    set pin_box [[lindex $pins 0] getBBox]
    set macro_box [$inst getBBox]
    set side [expr {2 * [$pin_box xCenter] < [$macro_box xMin] + [$macro_box xMax] ? -1 : 1}]
    set buffer [odb::dbInst_create $block $master "clkbuf_macro_$index"]
    $buffer setLocation [expr {[$pin_box xCenter] + $side * [dbu 3]}] [$pin_box yCenter]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    lappend buffers $buffer
    incr index
  }

  # Hang each buffer about 60 ps ahead of its macro's target, the buffer and its wires. Each
  # micron of wire to the buffer costs 0.3 ps, and each buffer already on a net 5 ps.
  set taken {}
  foreach buffer $buffers {
    set net [hang_on_trunk [$buffer findITerm A] [expr {$target - 60.0}] 0.3 \
      {^(clk|clknet_.*_clk|delaynet_.*_clk)$} $taken]
    dict incr taken [$net getName] 5
  }
  estimate_parasitics -placement
  foreach buffer $buffers {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        puts [format "clock: %s/%s by %s on %s, %.1f ps ahead of the registers" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] [$buffer getName] [[[$buffer findITerm A] getNet] getName] \
          [expr {$target + $lead - [get_property [sta_pin $iterm] arrival_max_rise]}]]
      }
    }
  }
}

# Split each tree net whose edge at its loads is slower than the target into two halves, each
# driven by a new buffer. The tree builder leaves a few branch nets with 15 to 20 leaf buffers
# over a wide area, and their routed edge then breaks the slew limit. It also leaves trunk nets
# with two or three loads at the end of a long wire (clknet_1_0_0_clk: 130 um to two leaf
# buffers, 136.7 ps at SS routed, runs/eco-first.rst), so nets of two loads and more are taken.
# With registers_only set, only the pins of registers and clock gates are judged, and the cut falls
# where the larger part's extent is least, which sets a far register apart. The macros keep the
# lead that hang_macros gave them.
set ::clock_split_count 0
proc split_slow_clock_nets {target_ps {registers_only 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      lappend loads $iterm
      set load_master [[$iterm getInst] getMaster]
      if {$registers_only && ([string match BUF* [$load_master getName]] || [$load_master isBlock])} {
        continue
      }
      set slew [get_property [sta_pin $iterm] slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $target_ps || [llength $loads] < 2 || $driver eq ""
        || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y

    # Cut the loads across the longer side of their box
    set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed [lsort -integer -index 0 [lmap iterm $loads {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]]
    set half [expr {[llength $keyed] / 2}]
    if {$registers_only} {
      set first [lindex $keyed 0 0]
      set last [lindex $keyed end 0]
      set least ""
      for {set i 1} {$i < [llength $keyed]} {incr i} {
        set extent [expr {max([lindex $keyed [expr {$i - 1}] 0] - $first, $last - [lindex $keyed $i 0])}]
        if {$least eq "" || $extent < $least} {
          set least $extent
          set half $i
        }
      }
    }
    foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] {
      # Number the buffers on from an earlier call's
      while {[$block findInst "clkbuf_split_$::clock_split_count"] ne "NULL"} {
        incr ::clock_split_count
      }
      set name "clkbuf_split_$::clock_split_count"
      set buffer [odb::dbInst_create $block $master $name]
      set part_net [odb::dbNet_create $block "clknet_split_$::clock_split_count"]
      $part_net setSigType CLOCK
      # The buffer goes to the mean of its loads and the driver: among many loads, near their
      # middle; with one or two far loads, part way along the wire, which it then cuts
      set sum_x $driver_x
      set sum_y $driver_y
      foreach pair $part {
        set iterm [lindex $pair 1]
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $part_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $part_net
      $buffer setLocation [expr {$sum_x / ([llength $part] + 1)}] [expr {$sum_y / ([llength $part] + 1)}]
      $buffer setPlacementStatus PLACED
      incr split
    }
    puts [format "clock: split %s, %d loads at %.1f ps" [$net getName] [llength $loads] $worst]
  }
  return $split
}
