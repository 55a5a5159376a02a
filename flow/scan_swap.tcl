# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set scan_enable [port_net scan_enable]

# Swap every plain flop for the scan flop of the same drive; flops with an asynchronous reset stay plain
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w)$} $name -> drive vt]} {
    if {[string match DFF* $name] || [string match ASYNC* $name]} {
      incr kept
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster "SDFH${drive}_ASAP7_75t_$vt"]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for $name"
  }

  # Replace the instance under its own name, with the same connections
  set inst_name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  if {$output ne "NULL"} {
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $kept flops kept plain"

# Put the new flops on the supply nets
global_connect
