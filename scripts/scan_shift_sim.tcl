#!/usr/bin/env tclsh
# Scan shift simulation

proc fail {message} {
  puts "scan-sim: $message"
  puts "scan-sim: FAIL"
  exit 1
}

proc limit {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "limit $name is not set"
  }
  return $::env($name)
}

# Run a tool, printing its output as it comes, and fail on a non-zero exit
proc run {label args} {
  puts "scan-sim: $label"
  if {[catch {exec {*}$args >@ stdout 2>@ stderr} message]} {
    fail "$label failed: $message"
  }
}

if {[llength $argv] != 3} {
  fail "usage: scan_shift_sim.tcl NETLIST|DATABASE CHAIN_FILE WORK_FOLDER"
}
lassign $argv netlist chain_file work
set root [file normalize [file join [file dirname [info script]] ..]]
set chain_limit [limit CHECK_SCAN_CHAINS]
set period_ns [limit CHECK_SCAN_PERIOD_NS]
set platform [file join [limit FLOW_HOME] platforms asap7]
foreach tool {yosys iverilog vvp} {
  if {[auto_execok $tool] eq ""} {
    fail "missing tool $tool"
  }
}
foreach file [list $netlist $chain_file] {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}
file mkdir $work

# Write the netlist from a database
if {[file extension $netlist] eq ".odb"} {
  set script [open $work/write_netlist.tcl w]
  puts $script "read_db [file normalize $netlist]"
  puts $script "write_verilog [file normalize $work/netlist.v]"
  close $script
  run "writing the netlist of $netlist" openroad -no_init -exit -threads 4 $work/write_netlist.tcl
  set netlist $work/netlist.v
}

# List the masters that the netlist uses, and those with a connected instance
puts "scan-sim: reading $netlist"
set file [open $netlist]
set masters {}
set scan_flops 0
while {[gets $file line] >= 0} {
  if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.?)} $line -> master instance rest]} {
    if {$master in {input output inout wire assign reg module}} {
      continue
    }
    if {![dict exists $masters $master]} {
      dict set masters $master 0
    }
    if {$rest ne ")"} {
      dict set masters $master 1
    }
    if {[string match SDF* $master]} {
      incr scan_flops
    }
  }
}
close $file
set flavours {}
dict for {master connected} $masters {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour] && $flavour ni $flavours} {
    lappend flavours $flavour
  }
}
puts "scan-sim: [dict size $masters] masters, flavours [join $flavours {, }]"

# Build cell models from the slow corner's Liberty functions
set libraries {}
foreach flavour $flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach library [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_2*.lib*] {
      if {[file extension $library] eq ".gz"} {
        set plain $work/[file rootname [file tail $library]]
        exec gzip -dc $library > $plain
        set library $plain
      }
      lappend libraries $library
    }
  }
}
if {[llength $libraries] == 0} {
  fail "no Liberty found under $platform for flavours $flavours"
}
set commands {}
foreach library $libraries {
  lappend commands "read_liberty -ignore_miss_func $library"
}
lappend commands "write_verilog -noattr $work/cells.v"
run "cell models from [llength $libraries] Liberty files" yosys -q -p [join $commands "; "]

# Collect the modules that the models and the macro models define
set defined {}
set models [concat [list $work/cells.v $root/tests/icg_model.sv] [glob $root/macros/*.sv]]
foreach source $models {
  set file [open $source]
  foreach {match name} [regexp -all -inline -line {^\s*module\s+([A-Za-z0-9_]+)} [read $file]] {
    dict set defined $name 1
  }
  close $file
}

# Give cells without signal pins (taps, fill, decap) an empty module
set extra [open $work/extra_cells.v w]
puts $extra "// Written by scripts/scan_shift_sim.tcl: cells without signal pins"
dict for {master connected} $masters {
  if {[dict exists $defined $master]} {
    continue
  }
  if {!$connected} {
    puts $extra "module $master ();"
    puts $extra "endmodule"
  } else {
    close $extra
    fail "no model for $master"
  }
}
close $extra

# Read the chain file: a header line for each chain, then its flops from scan input to scan output
set file [open $chain_file]
set chains {}
set lengths {}
set chain -1
while {[gets $file line] >= 0} {
  if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)} $line -> chain input output length]} {
    if {$chain != [llength $lengths] || $input ne "scan_in\[$chain\]" || $output ne "scan_out\[$chain\]"} {
      fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] in $chain_file"
    }
    lappend lengths $length
    dict set chains $chain {}
  } elseif {[string trim $line] ne ""} {
    if {$chain < 0} {
      fail "unparsed line in $chain_file: $line"
    }
    dict lappend chains $chain [string map {\\ {}} [string trim $line]]
  }
}
close $file
if {[llength $lengths] != $chain_limit} {
  fail "$chain_file holds [llength $lengths] chains, not $chain_limit"
}
set total 0
dict for {chain names} $chains {
  if {[llength $names] != [lindex $lengths $chain]} {
    fail "chain $chain lists [llength $names] flops against its header's [lindex $lengths $chain]"
  }
  incr total [llength $names]
}
puts "scan-sim: $chain_limit chains, $total flops, lengths [join $lengths {, }]"
if {$total != $scan_flops} {
  fail "the chains hold $total flops, and the netlist has $scan_flops scan flops"
}

# Write the chains for the testbench, with a check of every flop's output
set include [open $work/scan_chains.svh w]
puts $include "// Written by scripts/scan_shift_sim.tcl from [file normalize $chain_file]"
puts $include "localparam int CHAINS = $chain_limit;"
puts $include "localparam int FLOPS = $total;"
puts $include "function automatic int chain_length(input int chain);"
puts $include "  case (chain)"
set chain 0
foreach length $lengths {
  puts $include "    $chain: return $length;"
  incr chain
}
puts $include "    default: return 0;"
puts $include "  endcase"
puts $include "endfunction"
puts $include "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $include "task automatic check_flops(input int edge_index);"
dict for {chain names} $chains {
  set position 0
  foreach name $names {
    incr position
    if {![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
      set name "\\$name "
    }
    puts $include "  check_flop($chain, $position, dut.$name.QN, edge_index);"
  }
}
puts $include "endtask"
close $include

# Compile and run
run "compiling with Icarus" iverilog -g2012 -o $work/scan_shift.vvp -s scan_shift_tb \
  -P scan_shift_tb.PERIOD_NS=$period_ns -I $work \
  $root/tests/scan_shift_tb.sv $netlist $work/extra_cells.v {*}$models
puts "scan-sim: shifting"
set log $work/scan_shift.log
if {[catch {exec vvp -n -l $log $work/scan_shift.vvp >@ stdout 2>@ stderr} message]} {
  fail "simulation failed: $message"
}
set file [open $log]
set text [read $file]
close $file
if {![regexp -line {^SCAN PASS$} $text]} {
  fail "the testbench did not pass (log $log)"
}
puts "scan-sim: PASS"
