# Transition of data and clock pins after the ECO, at one corner in one mode
#
# The SDC can hold the data nets to the production stepping's limit only by holding the frozen
# clock tree to it too, so this check stands in for sign-off's electrical check. It fails on any
# data pin over LIMIT_PS and on any pin of a clock net (odb signal type CLOCK) over CLOCK_LIMIT_PS,
# the base's limit, and reports the worst pin of each kind. Clock pins over LIMIT_PS but within
# CLOCK_LIMIT_PS are listed, and do not fail it.
#
# Inputs (environment): DB, SPEF, LIBS (Liberty of the corner), SDC (the mode's constraints, in
# order), LIMIT_PS, CLOCK_LIMIT_PS, LABEL (corner and mode, for the report).

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco slew: FAIL, $name is not given"
    exit 1
  }
  return $::env($name)
}

set label [input LABEL]
set limit [input LIMIT_PS]
set clock_limit [input CLOCK_LIMIT_PS]
foreach file [list [input DB] [input SPEF] {*}[input LIBS] {*}[input SDC]] {
  if {![file readable $file]} {
    puts "eco slew: $label: FAIL, cannot read $file"
    exit 1
  }
}

if {[catch {
  suppress_message STA 1212
  foreach lib [input LIBS] {
    read_liberty $lib
  }
  read_db [input DB]
  set spef [input SPEF]
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  foreach sdc [input SDC] {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
} message]} {
  puts "eco slew: $label: FAIL, the session could not be set up: $message"
  exit 1
}

if {[llength [all_clocks]] == 0} {
  puts "eco slew: $label: FAIL, no clock after reading the SDC"
  exit 1
}

# Every pin of every signal net, with the net's kind
set block [ord::get_db_block]
set examined 0
set worst_data 0.0
set worst_data_pin ""
set data_over {}
set clock_over {}
set clock_examined 0
set worst_clock 0.0
set worst_clock_pin ""
set clock_failed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set is_clock [expr {[$net getSigType] eq "CLOCK"}]
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set objects {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "eco slew: $label: FAIL, pin $name of net [$net getName] is not in the timer"
      exit 1
    }
    lappend objects $pin
  }
  foreach bterm [$net getBTerms] {
    set port [get_ports -quiet [$bterm getName]]
    if {$port eq ""} {
      puts "eco slew: $label: FAIL, port [$bterm getName] is not in the timer"
      exit 1
    }
    lappend objects $port
  }
  foreach object $objects {
    set slew [get_property $object slew_max]
    if {$slew eq "" || ![string is double $slew]} {
      puts "eco slew: $label: FAIL, no transition for [get_full_name $object]"
      exit 1
    }
    incr examined
    set entry [format "%s %.1f ps on %s" [get_full_name $object] $slew [$net getName]]
    if {$is_clock} {
      incr clock_examined
      if {$slew > $worst_clock} {
        set worst_clock $slew
        set worst_clock_pin [get_full_name $object]
      }
      if {$slew > $clock_limit} {
        lappend clock_failed $entry
      } elseif {$slew > $limit} {
        lappend clock_over $entry
      }
    } else {
      if {$slew > $worst_data} {
        set worst_data $slew
        set worst_data_pin [get_full_name $object]
      }
      if {$slew > $limit} {
        lappend data_over $entry
      }
    }
  }
}

if {$examined == 0} {
  puts "eco slew: $label: FAIL, no pin examined"
  exit 1
}
if {$clock_examined == 0} {
  puts "eco slew: $label: FAIL, no pin of a clock net examined"
  exit 1
}

# Report the worst pins and the misses
puts [format "eco slew: %s: %d pins examined, worst data pin %s at %.1f ps, limit %s ps" \
  $label $examined $worst_data_pin $worst_data $limit]
puts [format "eco slew: %s: %d clock-network pins, worst clock pin %s at %.1f ps, clock limit %s ps" \
  $label $clock_examined $worst_clock_pin $worst_clock $clock_limit]
foreach entry $clock_over {
  puts "eco slew: $label: clock-network pin over the limit (not a data net): $entry"
}
foreach entry $clock_failed {
  puts "eco slew: $label: clock-network pin over the clock limit: $entry"
}
foreach entry $data_over {
  puts "eco slew: $label: data pin over the limit: $entry"
}
set failures {}
if {[llength $data_over] > 0} {
  lappend failures "[llength $data_over] data pins over $limit ps"
}
if {[llength $clock_failed] > 0} {
  lappend failures "[llength $clock_failed] clock-network pins over $clock_limit ps"
}
if {[llength $failures] > 0} {
  puts "eco slew: $label: FAIL, [join $failures {, }]"
  exit 1
}
puts "eco slew: $label: PASS, no data pin over $limit ps ([llength $clock_over] clock-network pins over it), no clock-network pin over $clock_limit ps"
