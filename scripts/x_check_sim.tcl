#!/usr/bin/env tclsh
# Four-state simulation after reset

proc fail {message} {
  puts "x-check: $message"
  puts "x-check: FAIL"
  exit 1
}

# Run a tool, printing its output as it comes, and fail on a non-zero exit
proc run {label args} {
  puts "x-check: $label"
  if {[catch {exec {*}$args >@ stdout 2>@ stderr} message]} {
    fail "$label failed: $message"
  }
}

if {[llength $argv] < 1 || [llength $argv] > 2} {
  fail "usage: x_check_sim.tcl WORK_FOLDER \[RTL_FOLDER\]"
}
set work [lindex $argv 0]
set root [file normalize [file join [file dirname [info script]] ..]]
set rtl_dir [file normalize [expr {[llength $argv] == 2 ? [lindex $argv 1] : "$root/rtl"}]]
foreach tool {iverilog vvp} {
  if {[auto_execok $tool] eq ""} {
    fail "missing tool $tool"
  }
}
file mkdir $work

# Take the RTL files from design.json, in its order, from a copy of rtl/ when one is given
set file [open $root/design.json]
set json [read $file]
close $file
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $json -> list]} {
  fail "no file list in design.json"
}
set sources {}
foreach {match path} [regexp -all -inline {"([^"]+)"} $list] {
  if {[string match rtl/* $path]} {
    set path $rtl_dir/[string range $path 4 end]
  } else {
    set path $root/$path
  }
  if {![file readable $path]} {
    fail "missing file $path"
  }
  lappend sources $path
}
puts "x-check: [llength $sources] RTL files from $rtl_dir"

# Compile with the macro and clock gate models. Icarus skips the concurrent assertions that it can't
# compile, which the testbench on Verilator covers.
set models [concat [glob $root/macros/*.sv] [list $root/tests/icg_model.sv]]
run "compiling with Icarus" iverilog -g2012 -gsupported-assertions -o $work/x_check.vvp -s x_check_tb \
  {*}$sources {*}$models $root/tests/x_check_tb.sv
puts "x-check: simulating"
cd $root
set log $work/x_check.log
if {[catch {exec vvp -n -l $log $work/x_check.vvp >@ stdout 2>@ stderr} message]} {
  fail "simulation failed: $message"
}
set file [open $log]
set text [read $file]
close $file
if {![regexp -line {^X_CHECK PASS$} $text]} {
  fail "the testbench did not pass (log $log)"
}
puts "x-check: PASS"
