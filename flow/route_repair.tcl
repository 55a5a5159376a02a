# Repair of a routed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPAIR_START) $::env(REPAIR_START_SDC)
source [file join [file dirname [info script]] route.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach sdc $::env(REPAIR_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set start_time [clock seconds]

# Stem of the listing sessions' files: a second round on the routed repair keeps the first's
set list_stem $::env(REPAIR_LIST_STEM)

# Extract the routed wires for the loaded corners
proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# List the hold endpoints of one corner, alone in its session. With both corners loaded, axi_clk
# takes the slow latency up to its gate at the fast corner too, so hold is judged one corner a session.
if {$::env(REPAIR_STEP) eq "list"} {
  if {[llength $::env(CORNERS)] != 1} {
    error "repair: list hold endpoints at one corner, not '$::env(CORNERS)'"
  }
  extract_routed ${list_stem}_list_$::env(CORNERS)
  set found 0
  set out [open [file join $::env(RESULTS_DIR) ${list_stem}_hold_$::env(CORNERS).txt] w]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::env(REPAIR_HOLD_MARGIN_PS)] {
    puts $out [format "%s %.1f" [get_full_name [$path_end pin]] [expr {1e12 * [$path_end slack]}]]
    incr found
  }
  close $out
  puts "repair: $found hold endpoints under $::env(REPAIR_HOLD_MARGIN_PS) ps at $::env(CORNERS)"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 1
  exit
}

# Note every instance's master and place, and every net's pins and wire
proc instance_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend terms "[$inst getName]/[[$term getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# A wire is kept as its drawn pieces. The count of rerouted nets once compared the wire's length as
# the Tcl binding gives it, a pointer that differs in every session, and so counted every net
# (runs/eco-swap.rst).
proc abort {message} {
  error "repair: $message"
}
source [file join [file dirname [info script]] .. scripts wire_pieces.tcl]
proc net_wires {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    dict set wires [$net getName] [wire_pieces $wire]
  }
  return $wires
}

# Take out the fill and decap cells, so that new cells find free sites
set fill_masters {}
foreach name $::env(FILL_CELLS) {
  dict set fill_masters $name 1
}
set removed 0
foreach inst [$block getInsts] {
  if {[dict exists $fill_masters [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "repair: $removed fill and decap cells removed"

set states_before [instance_states]
set pins_before [net_pins]
set wires_before [net_wires]

# Keep the flow's barred cells out, the clock network as it is, and flops at their sizes
# dont_touch on a flop makes the resizer stop on any net that the flop loads, so the flops' masters
# are barred from use instead, which leaves no size to swap a flop to.
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [get_nets -quiet [$net getName]]
    incr kept
  }
}
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells {*/SDFH* */DFF* */ASYNC* */DHL* */DLL* */ICG*}]
puts "repair: $kept clock nets kept from change, flop and clock gate sizes barred"

# Time the start on the listing sessions' extraction of it. An extraction rewrites the wires of
# the database that it reads: one net's 76 wire entries became 16, with pieces a few nanometres
# long, and a database written after it failed sign-off's routing and DRC checks by the thousand
# (runs/eco-swap.rst). The detailed route would see the kept wires so rewritten.
foreach corner $::env(CORNERS) {
  set spef [file join $::env(RESULTS_DIR) ${list_stem}_list_$corner.spef]
  if {![file readable $spef]} {
    error "repair: no extraction $spef of the start from the listing session"
  }
  read_spef -corner $corner $spef
}

# Give clock nets whose edge at a load is slower than the given figure a rule of double spacing, so
# that the detailed route lowers their coupling capacitance. Their cells, places and sinks stay as
# they are: the router draws their wires again, as it does every net's. With 15 leaf buffers over
# 175 um, clknet_2_2_0_gen_lane[1].u_lane.lane_clk of the clean build of c00982c read 127.5 ps at SS
# (runs/signoff-fourth.rst), over the production stepping's 125 ps, which the SDC cannot keep off
# the clock tree's pins. A rule of double width as well left 6 RECTONLY violations on M4 and M5
# that 22 passes of the router did not clear (6 to 15 from the fifth pass on); the tree builder's
# own rule on the root nets, double spacing alone, routes clean on this block.
set spaced_clock_nets {}
if {[env_var_exists_and_non_empty REPAIR_CLOCK_NDR_PS]} {
  create_ndr -name repair_clock_spaced -spacing {*2}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $::env(REPAIR_CLOCK_NDR_PS)} {
      assign_ndr -ndr repair_clock_spaced -net [$net getName]
      dict set spaced_clock_nets [$net getName] 1
      puts [format "repair: clock net %s at %.1f ps gets double spacing" [$net getName] $worst]
    }
  }
}
puts "repair: [dict size $spaced_clock_nets] clock nets spaced"

# Open the global routes for changes
source $::env(PLATFORM_DIR)/fastroute.tcl
puts "repair: global routes loaded: [grt::have_routes]"
global_route -start_incremental

# Repair slew and load on the routed parasitics
if {$::env(REPAIR_DESIGN)} {
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -verbose
}

# Delay each listed hold endpoint by a chain of buffers on its own pin, enough to bring its listed
# slack up to the listing's margin with each buffer counted at REPAIR_HOLD_BUFFER_PS, and one at
# least. The buffers' names begin with hold, by which the ECO's hold-share check counts them, and
# carry the listing's stem, so that a second round's names do not meet the first's.
set hold_buffers 0
set limit $::env(REPAIR_HOLD_LIMIT)
set buffer_ps $::env(REPAIR_HOLD_BUFFER_PS)
if {!([string is double -strict $buffer_ps] && $buffer_ps > 0)} {
  error "repair: REPAIR_HOLD_BUFFER_PS '$buffer_ps' is not a delay over zero"
}
foreach corner $::env(REPAIR_LIST_CORNERS) {
  set file [file join $::env(RESULTS_DIR) ${list_stem}_hold_$corner.txt]
  if {![file exists $file]} {
    error "repair: no hold list $file"
  }
  set lines [split [string trim [read [open $file]]] "\n"]
  foreach line $lines {
    set pin_name [lindex $line 0]
    if {$pin_name eq "" || [info exists delayed($pin_name)] || ($limit > 0 && $hold_buffers >= $limit)} {
      continue
    }
    set delayed($pin_name) 1
    set slack [lindex $line 1]
    if {![string is double -strict $slack]} {
      error "repair: hold list $file has no slack for $pin_name"
    }
    set chain [expr {max(1, int(ceil(($::env(REPAIR_HOLD_MARGIN_PS) - $slack) / $buffer_ps)))}]
    set pin [get_pins -quiet $pin_name]

    # Buffer an output port endpoint at the port's own pin
    if {[llength $pin] == 0 && [llength [get_ports -quiet $pin_name]] == 1} {
      set pin [sta::get_port_pin [get_ports $pin_name]]
    }
    if {[llength $pin] != 1} {
      error "repair: hold endpoint $pin_name not found"
    }
    # Each buffer goes between the pin and the one before it
    for {set link 0} {$link < $chain && !($limit > 0 && $hold_buffers >= $limit)} {incr link} {
      insert_buffer -buffer_cell $::env(REPAIR_HOLD_CELL) -load_pins $pin -buffer_name hold_${list_stem}_$hold_buffers \
        -net_name hold_${list_stem}_net_$hold_buffers
      incr hold_buffers
    }
    if {$chain > 1} {
      puts "repair: $link hold buffers in a chain on $pin_name, listed at $slack ps"
    }
  }
}
puts "repair: $hold_buffers hold buffers"

# Repair setup, keeping the hold buffers
if {$::env(REPAIR_SETUP)} {
  repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN_PS) -skip_buffer_removal -verbose
}

# Count the new and the resized cells, and the cells of the start that are gone
proc count_changes {states_before} {
  set block [ord::get_db_block]
  set new_cells 0
  set resized_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $states_before $name]} {
      incr new_cells
    } elseif {[lindex [dict get $states_before $name] 0] ne [[$inst getMaster] getName]} {
      incr resized_cells
    }
  }
  set removed_cells 0
  dict for {name state} $states_before {
    if {[$block findInst $name] eq "NULL"} {
      incr removed_cells
    }
  }
  puts "repair: $new_cells cells added, $resized_cells resized, $removed_cells removed, of [dict size $states_before] in the start"
}

# Undo each resize that no longer fits in its place, so that no cell of the start moves, and
# legalize the new cells alone. Every cell of the start holds its own footprint, a resized one its
# footprint before the resize; a resize is kept when the larger footprint lies inside a row and
# overlaps no footprint but its own, the resizes kept before it included. The first check, against
# unchanged cells and the core's right edge alone, let two resized neighbours overlap and cells pass
# the L's inner row ends, and the legalizer then moved 5 cells of the start (runs/signoff-fourth.rst).
proc place_changes {states_before} {
  set block [ord::get_db_block]
  count_changes $states_before
  set row_spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set resized {}
  set taken {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $states_before $name]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set before [lindex [dict get $states_before $name] 0]
    if {$before ne [[$inst getMaster] getName]} {
      set x1 [expr {$x0 + [[[ord::get_db] findMaster $before] getWidth]}]
      lappend resized $name
    }
    dict set taken [$box yMin] $name [list $x0 $x1]
  }
  set undone 0
  foreach name [lsort $resized] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set y [$box yMin]
    set fits 0
    if {[dict exists $row_spans $y]} {
      foreach span [dict get $row_spans $y] {
        if {[lindex $span 0] <= [$box xMin] && [$box xMax] <= [lindex $span 1]} {
          set fits 1
          break
        }
      }
    }
    if {$fits} {
      dict for {other span} [dict get $taken $y] {
        if {$other ne $name && [lindex $span 0] < [$box xMax] && [lindex $span 1] > [$box xMin]} {
          set fits 0
          break
        }
      }
    }
    if {$fits} {
      dict set taken $y $name [list [$box xMin] [$box xMax]]
    } else {
      $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $states_before $name] 0]]
      incr undone
    }
  }
  puts "repair: $undone resizes undone, since the larger cell did not fit in place"
  count_changes $states_before

  # Legalize the new cells alone: every cell of the start, a resized one too, stays where it is
  set statuses {}
  foreach inst [$block getInsts] {
    if {[dict exists $states_before [$inst getName]]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose

  set moved 0
  dict for {name state} $states_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lrange $state 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
  puts "repair: $moved cells of the start moved"
}

# Clear the wires of every net whose pins changed or moved since the start, and of the extra nets
# given; return the count of wires cleared and all those nets
proc clear_changed_wires {pins_before extra} {
  set block [ord::get_db_block]
  set cleared 0
  set changed {}
  dict for {name terms} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
      continue
    }
    dict set changed $name 1
  }
  foreach name [dict keys $extra] {
    dict set changed $name 1
  }
  foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return [list $cleared $changed]
}

# Worst transition on the pins of the given nets, with its pin
proc worst_slew {nets} {
  set worst 0.0
  set worst_pin ""
  foreach name [dict keys $nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  return [format "%.1f ps at %s" $worst $worst_pin]
}

# Copy of a SPEF without the given nets. The SPEF escapes a net name's brackets, dots and dollar
# signs, so names are compared with every backslash taken out.
proc spef_without {source target nets} {
  set drop {}
  foreach name [dict keys $nets] {
    dict set drop [string map {\\ {}} $name] 1
  }
  set in [open $source]
  set out [open $target w]
  set dropped_ids {}
  set section ""
  set skipping 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[string match "\*NAME_MAP*" $line]} {
      set section names
    } elseif {[string match "\*PORTS*" $line] || [string match "\*D_NET *" $line]} {
      set section nets
    }
    if {$section eq "names" && [regexp {^\*(\d+) (\S+)} $line -> id name]
        && [dict exists $drop [string map {\\ {}} $name]]} {
      dict set dropped_ids "*$id" 1
    }
    if {[string match "\*D_NET *" $line]} {
      set skipping [dict exists $dropped_ids [lindex $line 1]]
      incr dropped $skipping
    }
    if {!$skipping} {
      puts $out $line
    }
    if {$skipping && [string match "\*END*" $line]} {
      set skipping 0
    }
  }
  close $in
  close $out
  return $dropped
}

place_changes $states_before
lassign [clear_changed_wires $pins_before $spaced_clock_nets] cleared changed_nets
puts "repair: wires of $cleared changed nets cleared, the spaced clock nets among them"

# Judge the changed nets again on global-route parasitics, before the detailed route
# (REPAIR_GRT_PASS = 1). The first pass times the nets that it makes by wire-load models, since the
# start's extraction has none for them, and legalization moves new cells without changing the
# estimates: slew buffers put over a macro were moved 16 um away and timed at 38 ps, and read up to
# 153.8 ps routed (runs/signoff-seventh.rst). Here the changed nets are routed globally, the block is
# estimated from the global route, the start's extraction is read again for the unchanged nets, and
# slew and setup are repaired once more; the new changes are placed as the first pass's were.
if {$::env(REPAIR_GRT_PASS)} {
  global_route -end_incremental -verbose
  estimate_parasitics -global_routing
  set kept_spef [file join $::env(RESULTS_DIR) ${list_stem}_kept.spef]
  foreach corner $::env(CORNERS) {
    set dropped [spef_without [file join $::env(RESULTS_DIR) ${list_stem}_list_$corner.spef] $kept_spef $changed_nets]
    read_spef -corner $corner $kept_spef
    puts "repair: start's extraction read again at $corner without $dropped changed nets, which keep the global route's"
  }
  puts "repair: global-route pass, worst transition on the changed nets before: [worst_slew $changed_nets]"
  report_worst_slack -max -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 1
  global_route -start_incremental
  if {$::env(REPAIR_DESIGN)} {
    repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -verbose
  }
  if {$::env(REPAIR_SETUP)} {
    repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN_PS) -skip_buffer_removal -verbose
  }
  place_changes $states_before
  lassign [clear_changed_wires $pins_before $spaced_clock_nets] more changed_nets
  incr cleared $more
  puts "repair: global-route pass, wires of $more more changed nets cleared, [dict size $changed_nets] changed nets in all"
  global_route -end_incremental -verbose
  estimate_parasitics -global_routing
  foreach corner $::env(CORNERS) {
    spef_without [file join $::env(RESULTS_DIR) ${list_stem}_list_$corner.spef] $kept_spef $changed_nets
    read_spef -corner $corner $kept_spef
  }
  puts "repair: global-route pass, worst transition on the changed nets after: [worst_slew $changed_nets]"
  report_check_types -max_slew -max_capacitance -violators -digits 1
  report_worst_slack -max -digits 1
  global_route -start_incremental
}

# Clear every other signal wire too when asked (REPAIR_WIRES=all). Routing the changed nets alone
# once stood at over 700,000 violations and 25 GB a third of the way into the first pass, when the
# session still extracted the start itself and so rewrote the wires that it kept; on the listing
# sessions' extraction the route of the ECO's changed nets stood at 2,732 a third of the way in
# (runs/eco-swap.rst).
proc clear_signal_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
if {$::env(REPAIR_WIRES) eq "all"} {
  incr cleared [clear_signal_wires]
  puts "repair: every signal wire cleared, $cleared in all"
}

# Violations in the detailed router's report, or -1 if it wrote none
proc route_violations {report} {
  if {![file readable $report]} {
    return -1
  }
  set count 0
  foreach line [split [read [open $report]] "\n"] {
    if {[string match "*violation type:*" $line]} {
      incr count
    }
  }
  return $count
}

# Route the changed nets
global_route -end_incremental -verbose

# Keep guides on the changed nets alone when asked, a trial that still gave a full pass
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $changed_nets [$net getName]]} {
    incr guided
  } elseif {$::env(REPAIR_GUIDES) eq "changed"} {
    $net clearGuides
  }
}
puts "repair: $guided changed nets, guides kept on $::env(REPAIR_GUIDES) nets"
set_thread_count $::env(NUM_CORES)
set route_start [clock seconds]
set route_args [list -output_drc $::env(REPORTS_DIR)/repair_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
if {[env_var_exists_and_non_empty REPAIR_STEPS]} {
  detailed_route {*}$route_args -single_step_dr
  foreach step $::env(REPAIR_STEPS) {
    puts "repair: detailed route step $step"
    drt::detailed_route_step_drt {*}[split $step ,]
  }
  drt::step_end
} else {
  # Route the changed nets. If that stops or leaves a violation, clear every signal wire and route
  # the whole block, as the full reroute does from the start.
  file delete -force $::env(REPORTS_DIR)/repair_drc.rpt
  set stopped [catch {detailed_route {*}$route_args} message]
  set violations [route_violations $::env(REPORTS_DIR)/repair_drc.rpt]
  if {$::env(REPAIR_WIRES) ne "all" && ($stopped || $violations != 0)} {
    puts "repair: the route of the changed nets [expr {$stopped ? "stopped: $message" : "left $violations violations"}]"
    set full [clear_signal_wires]
    incr cleared $full
    puts "repair: every signal wire cleared, $full more, and the block routed again"
    file delete -force $::env(REPORTS_DIR)/repair_drc.rpt
    detailed_route {*}$route_args
  } elseif {$stopped} {
    error $message
  }
}
puts "repair: detailed route took [expr {[clock seconds] - $route_start}] s"
puts "repair: [route_violations $::env(REPORTS_DIR)/repair_drc.rpt] violations in the detailed router's report"

# Count the nets whose wires the router changed
set rerouted 0
set wires_after [net_wires]
dict for {name wire} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
    incr rerouted
  }
}
puts "repair: $rerouted nets rerouted, $cleared of them cleared by the repair"

# Fill again and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(REPAIR_OUT)

# Report the repaired block
extract_routed repair_end
report_check_types -max_slew -max_capacitance -violators -digits 1
puts "repair: done in [expr {[clock seconds] - $start_time}] s"
