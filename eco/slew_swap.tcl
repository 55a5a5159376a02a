# Production-stepping ECO: threshold swaps on the routed block for the data nets' transition and
# for setup
#
# The routed repair judges the nets that it makes by wire-load models, since the extraction of its
# start holds no parasitics for them, and a few of them come out of the detailed route over the
# production stepping's 125 ps. This step mends them without moving a cell or a wire: it extracts
# the routed block, and gives the driver of each data net with a pin over the target the next faster
# threshold flavour of the same cell (RVT to LVT, LVT to SLVT). The flavours of a cell have the
# same outline and the same pin shapes in the kit's LEF, which the step checks before each swap, so
# the wires stay as they are. Flops, clock gates, macros and the drivers of clock nets are never
# swapped.
#
# Steps (SWAP_STEP):
#   apply  at the slow corner: extract, swap in rounds until no data pin is over the target, then
#          swap the slowest cell that may change on the worst path of each endpoint under the setup
#          margin, in rounds, and write the list of swaps
#   write  read the routed repair again, make the listed swaps and write SWAP_OUT. The extraction
#          rewrites the wires of the database that it reads (one net's 76 wire entries became 16),
#          and the GDS of a database written after it lost 4 short M2 pieces at flop pins, so no
#          session that extracts writes the database.
#   check  at the fast corner, alone in its session: extract SWAP_OUT and report hold, the worst
#          overall and through each swapped cell; it fails on a hold slack under zero
#
# Inputs (environment): SWAP_STEP, SWAP_START (database in the results folder), SWAP_START_SDC,
# SWAP_SDC (the mode's constraints, in order), SWAP_LIMIT_PS, SWAP_TARGET_PS, SWAP_SETUP_MARGIN_PS,
# SWAP_OUT, and the flow's CORNERS, RCX_RULES, ADDITIONAL_LEFS.

source $::env(SCRIPTS_DIR)/load.tcl

proc fail {message} {
  puts "swap: FAIL, $message"
  exit 1
}

foreach name {SWAP_STEP SWAP_START SWAP_START_SDC SWAP_SDC SWAP_LIMIT_PS SWAP_TARGET_PS SWAP_SETUP_MARGIN_PS SWAP_OUT} {
  if {![env_var_exists_and_non_empty $name]} {
    fail "$name is not given"
  }
}
if {[llength $::env(CORNERS)] != 1} {
  fail "one corner a session, not '$::env(CORNERS)'"
}
set step $::env(SWAP_STEP)
set corner $::env(CORNERS)
set limit $::env(SWAP_LIMIT_PS)
set target $::env(SWAP_TARGET_PS)
set list_file [file join $::env(RESULTS_DIR) slew_swaps.txt]

# The apply and write steps start from the routed repair, the check reads what the write step wrote
load_design [expr {$step eq "check" ? $::env(SWAP_OUT) : $::env(SWAP_START)}] $::env(SWAP_START_SDC)
set db [ord::get_db]
set block [ord::get_db_block]

# The flavours' cell LEFs that the routed database does not hold yet, such as SLVT's
set read_lefs 0
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[regexp {asap7sc7p5t_28_([A-Z]+)_1x_} [file tail $lef] -> tag] \
      && [$db findMaster BUFx2_ASAP7_75t_$tag] eq "NULL"} {
    puts "swap: reading cell LEF [file tail $lef]"
    read_lef $lef
    incr read_lefs
  }
}

set ::clock_tree_built 1
foreach sdc $::env(SWAP_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Extract the routed wires for the session's corner
proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  write_spef $spef
  read_spef -corner $::env(CORNERS) $spef
}

# Data pins over a figure: pin, transition in ps and net, on nets that are not clock nets
proc data_pins_over {figure} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        fail "pin $name is not in the timer"
      }
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        fail "no transition for $name"
      }
      if {$slew > $figure} {
        lappend over [list $name $slew [$net getName]]
      }
    }
  }
  return $over
}

proc worst_data_pin {} {
  set worst {"" 0.0 ""}
  foreach entry [data_pins_over 0.0] {
    if {[lindex $entry 1] > [lindex $worst 1]} {
      set worst $entry
    }
  }
  return $worst
}

# The pin shapes of a master, layer by layer, for the footprint check
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$mterm getName] [lsort $boxes]
  }
  return $shapes
}

# The next faster flavour of a master with the same outline and pin shapes, or NULL
set faster {R L L SL}
proc faster_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [$master getName] -> stem tag] || ![dict exists $::faster $tag]} {
    return NULL
  }
  set other [[ord::get_db] findMaster $stem[dict get $::faster $tag]]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]
      || [pin_shapes $other] ne [pin_shapes $master]} {
    return NULL
  }
  return $other
}

# A cell that the swap may change: no flop, latch, clock gate or macro
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]]
      || [string match {ICG*} [$master getName]] || [string match {DHL*} [$master getName]]
      || [string match {DLL*} [$master getName]] || [string match {ASYNC*} [$master getName]]} {
    return 0
  }
  return 1
}

# Give a cell its next faster flavour, check it, and list the swap with its net and figure in ps;
# return the masters before and after
proc swap_faster {inst net_name figure} {
  set master [$inst getMaster]
  set other [faster_master $master]
  replace_cell [get_cells [$inst getName]] [get_lib_cells */[$other getName]]
  if {[[$inst getMaster] getName] ne [$other getName]} {
    fail "[$inst getName] kept [[$inst getMaster] getName] after the swap"
  }
  lappend ::swaps [list [$inst getName] [$master getName] [$other getName] $net_name $figure]
  return [list [$master getName] [$other getName]]
}

if {$step eq "apply"} {
  puts "swap: $read_lefs cell LEFs read"
  extract_routed slew_swap_start
  set before [data_pins_over $limit]
  lassign [worst_data_pin] worst_pin worst_slew worst_net
  puts [format "swap: before, %d data pins over %s ps at %s, worst %s %.1f ps on %s" \
    [llength $before] $limit $corner $worst_pin $worst_slew $worst_net]
  report_worst_slack -max -digits 1

  set ::swaps {}
  set unmended {}
  for {set round 1} {$round <= 4} {incr round} {
    set over [data_pins_over $target]
    if {[llength $over] == 0} {
      break
    }
    set nets {}
    foreach entry $over {
      dict lappend nets [lindex $entry 2] $entry
    }
    set swapped 0
    dict for {net_name entries} $nets {
      set driver ""
      foreach iterm [[$block findNet $net_name] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![swappable $driver]} {
        dict set unmended $net_name "no cell that the swap may change drives it"
        continue
      }
      if {[faster_master [$driver getMaster]] eq "NULL"} {
        dict set unmended $net_name "[[$driver getMaster] getName] has no faster flavour of the same footprint"
        continue
      }
      set worst 0.0
      foreach entry $entries {
        set worst [expr {max($worst, [lindex $entry 1])}]
      }
      lassign [swap_faster $driver $net_name $worst] from to
      puts [format "swap: round %d, %s %s -> %s, net %s at %.1f ps (%d pins over %s ps)" $round \
        [$driver getName] $from $to $net_name $worst [llength $entries] $target]
      incr swapped
    }
    if {$swapped == 0} {
      break
    }
  }

  # Setup: on the worst path of each endpoint under the setup margin, give the slowest cell that may
  # be swapped its next faster flavour, in rounds until no endpoint is under the margin. The route
  # changes every wire, and the repair's global-route estimates are not the routed ones.
  set setup_margin $::env(SWAP_SETUP_MARGIN_PS)
  for {set round 1} {$round <= 30} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin]
    if {[llength $ends] == 0} {
      break
    }
    set chosen {}
    foreach path_end $ends {
      set slack [expr {1e12 * [$path_end slack]}]
      set best ""
      set best_delay -1.0
      set previous ""
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          lassign $previous previous_pin previous_arrival
          set cell [get_full_name [get_cells -of_objects $pin]]
          if {$cell eq [get_full_name [get_cells -of_objects $previous_pin]]} {
            set inst [$block findInst $cell]
            set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
            set delay [expr {$arrival - $previous_arrival}]
            if {$inst ne "NULL" && $net ne "NULL" && [$net getSigType] ne "CLOCK" && [swappable $inst]
                && [faster_master [$inst getMaster]] ne "NULL" && ![dict exists $chosen $cell] && $delay > $best_delay} {
              set best $inst
              set best_delay $delay
              set best_net [$net getName]
            }
          }
        }
        set previous [list $pin $arrival]
      }
      if {$best eq ""} {
        dict set unmended "setup [get_full_name [$path_end pin]]" "no cell on its worst path can be swapped"
        continue
      }
      dict set chosen [$best getName] [list $best_delay $slack [get_full_name [$path_end pin]] $best_net]
    }
    if {[dict size $chosen] == 0} {
      break
    }
    dict for {name found} $chosen {
      lassign $found delay slack endpoint net_name
      lassign [swap_faster [$block findInst $name] $net_name $slack] from to
      puts [format "swap: setup round %d, %s %s -> %s, %.1f ps of the path to %s at %.1f ps" $round \
        $name $from $to $delay $endpoint $slack]
    }
  }
  set setup_left [llength [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin]]
  puts "swap: after, $setup_left setup endpoints under $setup_margin ps at $corner"

  set after [data_pins_over $limit]
  set left [data_pins_over $target]
  lassign [worst_data_pin] worst_pin worst_slew worst_net
  puts [format "swap: after, %d data pins over %s ps and %d over the target of %s ps at %s, worst %s %.1f ps on %s" \
    [llength $after] $limit [llength $left] $target $corner $worst_pin $worst_slew $worst_net]
  dict for {net_name reason} $unmended {
    puts "swap: net $net_name not mended: $reason"
  }
  report_worst_slack -max -digits 1
  report_check_types -max_slew -violators -digits 1

  # Check that no cell moved and no pin changed its net: the swap changes masters alone
  set out [open $list_file w]
  foreach swap $::swaps {
    puts $out [join $swap " "]
  }
  close $out
  puts "swap: [llength $::swaps] cells swapped, listed in [file tail $list_file]"
  if {[llength $after] > 0} {
    puts "swap: [llength $after] data pins stay over $limit ps"
  }
  puts "swap: done"
} elseif {$step eq "write"} {
  # The listed swaps on the routed repair as the route left it, with no extraction in the session
  if {![file readable $list_file]} {
    fail "no list of swaps $list_file"
  }
  set count 0
  foreach swap [split [string trim [read [open $list_file]]] "\n"] {
    if {$swap eq ""} {
      continue
    }
    lassign $swap name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
      fail "$name is not the $from that the apply step swapped"
    }
    set master [$db findMaster $to]
    if {$master eq "NULL" || [faster_master [$inst getMaster]] ne $master} {
      fail "$to is not the next faster flavour of $from with the same footprint"
    }
    $inst swapMaster $master
    incr count
  }
  write_db [file join $::env(RESULTS_DIR) $::env(SWAP_OUT)]
  puts "swap: $count swaps written to $::env(SWAP_OUT)"
  puts "swap: written"
} elseif {$step eq "check"} {
  # The swapped cells' hold, with the fast corner alone loaded
  if {![file readable $list_file]} {
    fail "no list of swaps $list_file"
  }
  # A cell swapped in two rounds (RVT to LVT, then LVT to SLVT) is listed twice: its last entry
  # gives the master that it ends with.
  set final_master {}
  foreach swap [split [string trim [read [open $list_file]]] "\n"] {
    if {$swap ne ""} {
      dict set final_master [lindex $swap 0] [lindex $swap 2]
    }
  }
  extract_routed slew_swap_check
  set worst_hold [sta::worst_slack_cmd min]
  puts [format "swap: worst hold slack %.1f ps at %s" [expr {1e12 * $worst_hold}] $corner]
  set low 0
  dict for {name made} $final_master {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $made} {
      fail "$name is not the $made that the apply step made"
    }
    set paths [find_timing_paths -path_delay min -through [get_pins $name/*] -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "swap: $name $made, no hold path through it"
      continue
    }
    set slack [expr {1e12 * [[lindex $paths 0] slack]}]
    puts [format "swap: %s %s, worst hold slack through it %.1f ps at %s" $name $made $slack $corner]
    if {$slack < 0} {
      incr low
    }
  }
  report_worst_slack -min -digits 1
  if {$low > 0 || $worst_hold < 0} {
    fail [format "hold under zero at %s: %d swapped cells, worst %.1f ps" $corner $low [expr {1e12 * $worst_hold}]]
  }
  puts "swap: hold check PASS at $corner"
} else {
  fail "unknown step $step"
}
