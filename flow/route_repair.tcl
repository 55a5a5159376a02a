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

  # List the setup endpoints under the listing margin too
  set found 0
  set out [open [file join $::env(RESULTS_DIR) ${list_stem}_setup_$::env(CORNERS).txt] w]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::env(REPAIR_SETUP_LIST_PS)] {
    puts $out [format "%s %.1f" [get_full_name [$path_end pin]] [expr {1e12 * [$path_end slack]}]]
    incr found
  }
  close $out
  puts "repair: $found setup endpoints under $::env(REPAIR_SETUP_LIST_PS) ps at $::env(CORNERS)"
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

# Count the new and the resized cells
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

# Clear the wires of every net whose pins changed or moved, and return those nets. A clock net among
# them stops the repair: the clock network is frozen, and its wires are held below.
proc clear_changed_wires {pins_before} {
  set block [ord::get_db_block]
  set cleared 0
  set changed {}
  dict for {name terms} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
      error "repair: the pins of clock net $name changed"
    }
    dict set changed $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "repair: [dict size $changed] changed nets, $cleared wires cleared"
  return $changed
}

# Worst transition on the pins of the given nets, in ps, with its pin
proc worst_slew {nets} {
  set worst 0.0
  set worst_pin ""
  foreach name [dict keys $nets] {
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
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

# Clear every data wire
proc clear_data_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Hold the clock nets' wires through the detailed route. The router moves neighbours' wires, clock
# trunks too, to clear a violation, whatever their wire type or dont_touch (runs/eco-hold-round.rst).
# Each clock net becomes special for the route, with its drawn shapes copied as special wires,
# which the router keeps as they are. Its own wire is detached and attached again after, with its
# routing guides. The router crashes writing access points for the pins of special nets, so every
# cell's pin access is found before the nets are held, and the route runs with -no_pin_access.
proc hold_clock_wires {} {
  set block [ord::get_db_block]
  set held {}
  set boxes 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    incr boxes [special_copy $net $wire]
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $wire detach
    $net setSpecial
    $net clearGuides
    dict set held [$net getName] [list $wire $guides]
  }
  puts "repair: [dict size $held] clock nets held, $boxes special shapes"
  return $held
}

proc release_clock_wires {held} {
  set block [ord::get_db_block]
  dict for {name state} $held {
    lassign $state wire guides
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer box congested term jumper
      set rect [odb::Rect]
      $rect init {*}$box
      set restored [odb::dbGuide_create $net $layer $via_layer $rect $congested]
      $restored setIsConnectedToTerm $term
      $restored setIsJumper $jumper
    }
  }
  puts "repair: [dict size $held] clock nets released with their own wires"
}

# Special shapes of a routed wire: each segment with its width and end extensions, each via, and
# each patch. The decoder gives no patch offsets in Tcl, so they are read from the wire's entries,
# in order.
proc special_copy {net wire} {
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set rule NULL
  set width 0
  set last ""
  set last_ext 0
  set count 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set rule NULL
        set width [$layer getWidth]
        set last ""
      } \
      $::odb::dbWireDecoder_RULE {
        set rule [[$decoder getRule] getNonDefaultRule]
        set width [[$decoder getRule] getWidth]
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        if {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
          lassign [$decoder getPoint_ext] x y ext
        } else {
          lassign [$decoder getPoint] x y
          set ext [expr {$width / 2}]
        }
        if {$last ne ""} {
          lassign $last x0 y0
          set half [expr {$width / 2}]
          if {$y0 == $y && $x0 != $x} {
            set left [expr {$x0 < $x ? $x0 - $last_ext : $x - $ext}]
            set right [expr {$x0 < $x ? $x + $ext : $x0 + $last_ext}]
            odb::dbSBox_create $swire $layer $left [expr {$y - $half}] $right [expr {$y + $half}] NONE
            incr count
          } elseif {$x0 == $x && $y0 != $y} {
            set bottom [expr {$y0 < $y ? $y0 - $last_ext : $y - $ext}]
            set top [expr {$y0 < $y ? $y + $ext : $y0 + $last_ext}]
            odb::dbSBox_create $swire $layer [expr {$x - $half}] $bottom [expr {$x + $half}] $top NONE
            incr count
          } elseif {$x0 != $x || $y0 != $y} {
            error "repair: diagonal segment on [$net getName]"
          }
        }
        set last [list $x $y]
        set last_ext $ext
      } \
      $::odb::dbWireDecoder_VIA - \
      $::odb::dbWireDecoder_TECH_VIA {
        lassign $last x y
        set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        odb::dbSBox_create $swire $via $x $y NONE
        incr count
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
          set width [[$rule getLayerRule $layer] getWidth]
        }
        set last_ext [expr {$width / 2}]
      } \
      $::odb::dbWireDecoder_RECT {
        lassign $last x y
        set patches [lassign $patches patch]
        if {$patch eq ""} {
          error "repair: patch of [$net getName] not found in its wire"
        }
        lassign $patch dx0 dy0 dx1 dy1
        odb::dbSBox_create $swire $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}] NONE
        incr count
      }
  }
  return $count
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

# Undo each resize that no longer fits in its place, so that no cell of the start moves, and
# legalize the new cells alone. Every cell of the start holds its own footprint, a resized one its
# footprint before the resize; a resize is kept when the larger footprint lies inside a row and
# overlaps no footprint but its own, the resizes kept before it included. The first check, against
# unchanged cells and the core's right edge alone, let two resized neighbours overlap and cells pass
# the L's inner row ends, and the legalizer then moved 5 cells of the start (runs/signoff-fourth.rst).
proc place_changes {states_before} {
  set block [ord::get_db_block]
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

# Open the global routes for changes
source $::env(PLATFORM_DIR)/fastroute.tcl
puts "repair: global routes loaded: [grt::have_routes]"
global_route -start_incremental

# Repair slew and load on the routed parasitics
if {$::env(REPAIR_DESIGN)} {
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -verbose
}

# Delay each listed hold endpoint by one buffer on its own pin. The buffers' names begin with hold,
# by which the ECO's hold-share check counts them, and carry the listing's stem, so that a second
# round's names do not meet the first's.
set hold_buffers 0
set limit $::env(REPAIR_HOLD_LIMIT)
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
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
      error "repair: hold endpoint $pin_name not found"
    }
    insert_buffer -buffer_cell $::env(REPAIR_HOLD_CELL) -load_pins $pin -buffer_name hold_${list_stem}_$hold_buffers \
      -net_name hold_${list_stem}_net_$hold_buffers
    incr hold_buffers
  }
}
puts "repair: $hold_buffers hold buffers"

# Repair setup, keeping the hold buffers
if {$::env(REPAIR_SETUP)} {
  repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN_PS) -skip_buffer_removal -verbose
}

place_changes $states_before

set changed_nets [clear_changed_wires $pins_before]

# Judge the changed nets on global-route parasitics before the detailed route. The extraction of
# the start has no parasitics for the nets that the repair made, so the first pass took wire-load
# models for them (EST-0027), and such nets came out of the detailed route over the transition
# limit (runs/eco-swap.rst). The unchanged nets keep the start's extraction.
global_route -end_incremental -verbose
if {$::env(REPAIR_GRT_PASS)} {
  estimate_parasitics -global_routing
  set kept_spef [file join $::env(RESULTS_DIR) ${list_stem}_kept.spef]
  foreach corner $::env(CORNERS) {
    set dropped [spef_without [file join $::env(RESULTS_DIR) ${list_stem}_list_$corner.spef] $kept_spef $changed_nets]
    read_spef -corner $corner $kept_spef
    puts "repair: start's extraction read at $corner for the unchanged nets, $dropped changed nets left to global route"
  }
  puts "repair: worst transition on the changed nets at global route: [worst_slew $changed_nets]"
  report_worst_slack -max -digits 1

  global_route -start_incremental
  if {$::env(REPAIR_DESIGN)} {
    repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -verbose
  }
  if {$::env(REPAIR_SETUP)} {
    repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN_PS) -skip_buffer_removal -verbose
  }
  place_changes $states_before
  set changed_nets [clear_changed_wires $pins_before]
  global_route -end_incremental -verbose
  puts "repair: worst transition on the changed nets after the second pass: [worst_slew $changed_nets]"
  report_worst_slack -max -digits 1
}
count_changes $states_before

# Clear every data wire too when asked (REPAIR_WIRES = data)
set cleared [dict size $changed_nets]
if {$::env(REPAIR_WIRES) eq "data"} {
  incr cleared [clear_data_wires]
  puts "repair: every data wire cleared, $cleared in all"
}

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

# Route the changed nets around the held clock wires. If that stops or leaves a violation, clear
# every data wire and route them all again.
if {[dict size $changed_nets] == 0 && $::env(REPAIR_WIRES) ne "data"} {
  puts "repair: no net changed, so no route"
  set held {}
} else {
  set_thread_count $::env(NUM_CORES)
  pin_access

  # Clear the data nets of cell pins left without an access point too, since the router stops on
  # such a pin when it rips up its net (DRT-1231)
  set blind 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock] && [llength [$iterm getPrefAccessPoints]] == 0} {
        incr blind
        dict set changed_nets [$net getName] 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
        break
      }
    }
  }
  puts "repair: $blind data nets with a cell pin that has no access point, their wires cleared"
  set held [hold_clock_wires]
  set route_start [clock seconds]
  set route_args [list -output_drc $::env(REPORTS_DIR)/repair_drc.rpt -verbose 1 -no_pin_access]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  # Clear the nets of pins that the router finds without an access point, and route again. A route
  # of the changed nets stopped so with DRT-1231 in its third pass, 40 minutes in, on a flop's scan
  # enable pin whose net the repair had not changed (runs/eco-held-clocks.rst).
  set route_log [file join $::env(LOG_DIR) ${list_stem}_route_attempt.log]
  for {set attempt 1} {1} {incr attempt} {
    file delete -force $::env(REPORTS_DIR)/repair_drc.rpt
    set stopped [catch {tee -file $route_log [list detailed_route {*}$route_args]} message]
    set log [open $route_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
    close $log
    if {!$stopped || ![string match "*DRT-1231*" $message] || $attempt > $::env(REPAIR_ROUTE_RETRIES)} {
      break
    }
    foreach {line pin_name} $pins {
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]] eq "NULL"} {
        error "repair: pin $pin_name of DRT-1231 not found"
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set changed_nets [$net getName] 1
        incr cleared
      }
      puts "repair: pin $pin_name has no access point, the wire of [$net getName] cleared"
    }
    puts "repair: route attempt $attempt stopped on DRT-1231, routing again"
  }
  set violations [route_violations $::env(REPORTS_DIR)/repair_drc.rpt]
  if {$::env(REPAIR_WIRES) ne "data" && ($stopped || $violations != 0)} {
    puts "repair: the route of the changed nets [expr {$stopped ? "stopped: $message" : "left $violations violations"}]"
    set data [clear_data_wires]
    incr cleared $data
    puts "repair: every data wire cleared, $data more, and the data nets routed again"
    file delete -force $::env(REPORTS_DIR)/repair_drc.rpt
    detailed_route {*}$route_args
  } elseif {$stopped} {
    error $message
  }
  release_clock_wires $held
  puts "repair: detailed route took [expr {[clock seconds] - $route_start}] s"
  puts "repair: [route_violations $::env(REPORTS_DIR)/repair_drc.rpt] violations in the detailed router's report"
}

# Count the nets whose wires the router changed, the clock nets apart
set rerouted 0
set neighbours 0
set clock_changed 0
set wires_after [net_wires]
dict for {name wire} $wires_after {
  if {[dict exists $wires_before $name] && [dict get $wires_before $name] eq $wire} {
    continue
  }
  incr rerouted
  if {[[$block findNet $name] getSigType] eq "CLOCK"} {
    incr clock_changed
  } elseif {![dict exists $changed_nets $name]} {
    incr neighbours
  }
}
puts "repair: $rerouted nets rerouted, $cleared of them cleared by the repair"
puts "repair: [dict size $changed_nets] changed nets, $neighbours unchanged data nets rerouted beside them, $clock_changed clock nets changed"
if {$clock_changed > 0} {
  error "repair: $clock_changed clock nets lost their wires"
}

# Fill again and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(REPAIR_OUT)

# Report the repaired block
extract_routed repair_end
report_check_types -max_slew -max_capacitance -violators -digits 1
puts "repair: done in [expr {[clock seconds] - $start_time}] s"
