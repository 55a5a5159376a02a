# Outline from the synthesized area

source [file join [file dirname [info script]] setup.tcl]

# Sum cells and macros of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the L at the starting utilization, three quarters of its bounding square. Round the side
# up to two rows, so that the notch's edges fall on the row and site grids.
set l_area [expr {($cell_area + $macro_area) * 100.0 / $::env(TARGET_UTILIZATION)}]
set side [expr {0.54 * ceil(sqrt($l_area * 4.0 / 3.0) / 0.54)}]
if {[info exists ::env(OUTLINE_SIDE)] && $::env(OUTLINE_SIDE) ne ""} {
  set side $::env(OUTLINE_SIDE)
}
set quarter [expr {$side / 2.0}]
puts [format "outline: cells %.0f um2, macros %.0f um2, L %.0f um2, side %.2f um" \
  $cell_area $macro_area [expr {0.75 * $side * $side}] $side]

# Cut the northeast quarter off the square, and inset the core by its margin
proc l_shape {side quarter inset} {
  set low $inset
  set high [expr {$side - $inset}]
  set corner [expr {$quarter - $inset}]
  return [list $low $low $high $low $high $corner $corner $corner $corner $high $low $high]
}
set ::env(DIE_AREA) [l_shape $side $quarter 0]
set ::env(CORE_AREA) [l_shape $side $quarter $::core_margin]
