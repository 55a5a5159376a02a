# Placed timing by unit

set platform $::env(FLOW_HOME)/platforms/asap7

# Load the slow corner and the placed database
puts "timing: reading Liberty and $::env(DB)"
source $platform/liberty_suppressions.tcl
foreach vt {L R} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Summary figures and limit violations
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Name a unit by the first level of an instance's name, and the lane where there is one
proc unit_of {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  set parts [split $name .]
  set unit [lindex $parts 0]
  if {[string match gen_lane* $unit] && [llength $parts] > 1} {
    append unit .[lindex $parts 1]
  }
  regsub {[$/].*} $unit {} unit
  return $unit
}

# Group the failing endpoints by start and end unit, worst first
set worst [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set slack [get_property $path_end slack]
  set key "[unit_of [get_property $path_end startpoint]] -> [unit_of [get_property $path_end endpoint]]"
  if {![dict exists $worst $key]} {
    dict set worst $key [list $slack 0]
  }
  lassign [dict get $worst $key] least count
  dict set worst $key [list [expr {min($least, $slack)}] [incr count]]
}
puts "timing: [dict size $worst] groups of failing endpoints"
set rows {}
dict for {key value} $worst {
  lappend rows [list {*}$value $key]
}
foreach row [lsort -real -index 0 $rows] {
  puts [format "timing: %8.1f ps %6d endpoints  %s" {*}$row]
}
