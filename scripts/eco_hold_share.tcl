# Hold buffers' share of the cell area after the ECO

set check "eco hold"
source [file join [file dirname [info script]] eco_common.tcl]

set limit [input ECO_HOLD_MAX_PCT]

# Note the base's hold buffers
puts "eco hold: base [input BASE_DB]"
set base_holds {}
foreach inst [[open_block $::env(BASE_DB)] getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict set base_holds [$inst getName] 1
  }
}

# Sum the ECO's cell area and its hold buffers, macros and physical cells aside. Hold buffers are
# counted by name, as flow/eco_margin_timing.tcl counts them.
puts "eco hold: ECO [input ECO_DB]"
set block [open_block $::env(ECO_DB)]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set kept 0
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  set cell_area [expr {$cell_area + $area}]
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set hold_area [expr {$hold_area + $area}]
  if {[dict exists $base_holds [$inst getName]]} {
    incr kept
  } else {
    incr added
  }
}
if {$cell_area == 0.0} {
  abort "the ECO has no cells"
}
puts "eco hold: macros, tap, filler and decap cells are left out of the cell area"
puts "eco hold: [expr {$kept + $added}] hold buffers, $kept of the base's and $added of the ECO's"

# Hold the share under its limit
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "eco hold: %.1f um2 of %.1f um2 cell area (%.2f%%), limit under %s%%" \
  $hold_area $cell_area $share $limit]
if {$share >= $limit} {
  puts "eco hold: FAIL"
  exit 1
}
puts "eco hold: PASS"
