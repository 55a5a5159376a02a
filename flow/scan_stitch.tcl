# Scan chain stitching by location

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set chain_count 8

# Order points along a Hilbert curve over the die, so that neighbours in the order are close
proc hilbert_index {x y} {
  set order 1024
  set index 0
  for {set step [expr {$order / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$step - 1 - $x}]
        set y [expr {$step - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc by_location {insts} {
  set side [[[ord::get_db_block] getDieArea] xMax]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set x [expr {int(1023.0 * $x / $side)}]
    set y [expr {int(1023.0 * $y / $side)}]
    lappend keyed [list [hilbert_index $x $y] $inst]
  }
  return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

# Collect the scan flops, and those clocked through the AXI clock gate
set axi_gate [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *u_axi_clock_gate*] 0]
if {$axi_gate eq ""} {
  error "scan: no instance u_axi_clock_gate"
}
set axi_clock [[[$block findInst $axi_gate] findITerm GCLK] getNet]
set axi_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] eq $axi_clock} {
    lappend axi_flops $inst
  } else {
    lappend core_flops $inst
  }
}
set total [expr {[llength $axi_flops] + [llength $core_flops]}]
set length [expr {int(ceil(double($total) / $chain_count))}]
puts "scan: $total scan flops, [llength $axi_flops] of them in the AXI domain, chains of about $length"

# Fill the AXI chain up to length with the core flops nearest the AXI flops
set chains {}
set axi_chain $axi_flops
if {[llength $axi_chain] < $length && [llength $axi_chain] > 0} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $axi_chain {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set center_x [expr {$sum_x / [llength $axi_chain]}]
  set center_y [expr {$sum_y / [llength $axi_chain]}]
  set keyed {}
  foreach inst $core_flops {
    lassign [$inst getLocation] x y
    lappend keyed [list [expr {abs($x - $center_x) + abs($y - $center_y)}] $inst]
  }
  set keyed [lsort -real -index 0 $keyed]
  set fill [expr {$length - [llength $axi_chain]}]
  set axi_chain [concat $axi_chain [lmap pair [lrange $keyed 0 [expr {$fill - 1}]] {lindex $pair 1}]]
  set core_flops [lmap pair [lrange $keyed $fill end] {lindex $pair 1}]
}
lappend chains [by_location $axi_chain]

# Cut the rest, in curve order, into the other chains
set ordered [by_location $core_flops]
set remaining [expr {$chain_count - 1}]
set start 0
for {set chain 1} {$chain < $chain_count} {incr chain} {
  set size [expr {int(round(double([llength $ordered] - $start) / $remaining))}]
  lappend chains [lrange $ordered $start [expr {$start + $size - 1}]]
  incr start $size
  incr remaining -1
}

# Remove a tie cell left with nothing to drive
proc remove_idle_tie {net} {
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$loads == 0 && $tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Give the distance from an instance to a port's pin
proc distance_to_port {inst name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  lassign [$inst getLocation] x y
  return [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
}

# Stitch each chain from its scan input to its scan output, turned so that it ends nearer the output
set scan_out_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  set output "scan_out\[$index\]"
  if {[distance_to_port [lindex $chain 0] $output] < [distance_to_port [lindex $chain end] $output]} {
    set chain [lreverse $chain]
  }

  # End no chain on a synchronizer stage, whose output must feed the next stage alone
  set end [expr {[llength $chain] - 1}]
  while {$end > 0 && [string match *sync* [[lindex $chain $end] getName]]} {
    incr end -1
  }
  if {$end < [llength $chain] - 1} {
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
  }
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_${index}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Drive the scan output through a buffer of its own beside the port
  # The last flop's output is also a functional net, so the port must not hang on it directly.
  set term [$block findBTerm $output]
  set old_net [$term getNet]
  if {$old_net ne "NULL"} {
    $term disconnect
    remove_idle_tie $old_net
  }
  set output_net [odb::dbNet_create $block "scan_out_net_$index"]
  $term connect $output_net
  set buffer [odb::dbInst_create $block $scan_out_buffer "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output_net
  set box [[lindex [$term getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$scan_out_buffer getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$scan_out_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts "scan: chain $index, [llength $chain] flops, scan_in\[$index\] to scan_out\[$index\]"
  puts $report "chain $index scan_in\[$index\] scan_out\[$index\] [llength $chain]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  incr index
}
close $report

# Put the cells that placement added on the supply nets
global_connect
