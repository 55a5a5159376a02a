# Macro placement

source [file join [file dirname [info script]] setup.tcl]

# Work in core coordinates: its outer edges and the inner corner of the notch
set side [outline_side]
set low $::core_margin
set high [expr {$side - $::core_margin}]
set corner [expr {$side / 2.0 - $::core_margin}]
set ::site 0.054
set site $::site

# Widths of the logic bands and channels, in microns
set port_band [snap 16.2 $site]
set notch_band [expr {5 * $::row_pitch}]
set output_channel 30.0
set min_channel 18.0

# Take sizes up to the site and row grids, so that stacked and abutted macros stay apart
proc on_grid {length pitch} {
  return [expr {ceil($length / $pitch - 1e-6) * $pitch}]
}

lassign [master_size fakeram7_64x256] buffer_width buffer_height
lassign [master_size fakeregfile_64x64] regfile_width regfile_height
lassign [master_size fakeram_256x128] constant_width constant_height
lassign [master_size fakeram_256x64] microcode_width microcode_height
foreach kind {buffer regfile constant microcode} {
  set ${kind}_width [on_grid [set ${kind}_width] $site]
  set ${kind}_height [on_grid [set ${kind}_height] $::row_pitch]
}

# Place one macro and fix it
proc put {inst x y orientation} {
  set x [snap $x $::site]
  set y [snap $y $::row_pitch]
  puts [format "macros: %-40s %-18s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Refuse a channel too narrow for tap rows
proc check_channel {name width} {
  if {$width < $::min_channel} {
    error "macros: $name is [format %.2f $width] um wide, under $::min_channel um"
  }
  puts [format "macros: %s %.2f um" $name $width]
}

# Southwest: input buffers in two facing columns, a lane each, pins into the channel between them
set inputs [concat [instances_of fakeram7_64x256 {u_vertex_in.*lane\\?\[0}] [instances_of fakeram7_64x256 {u_vertex_in.*lane\\?\[1}]]
set regfiles [instances_of fakeregfile_64x64]
set stack_height [expr {2 * $buffer_height}]
set input_bottom [snap [expr {($low + $corner - $stack_height) / 2.0}] $::row_pitch]
set column_a [expr {$low + $port_band}]
set regfile_x [expr {$corner - $regfile_width}]
set column_b [expr {$regfile_x - $buffer_width}]
check_channel "input channel" [expr {$column_b - $column_a - $buffer_width}]
put [lindex $inputs 0] $column_a $input_bottom MY
put [lindex $inputs 1] $column_a [expr {$input_bottom + $buffer_height}] MY
put [lindex $inputs 2] $column_b $input_bottom R0
put [lindex $inputs 3] $column_b [expr {$input_bottom + $buffer_height}] R0

# Register-file copies against the back of the second column, pins east to the lanes
set regfile_bottom [snap [expr {$input_bottom + ($stack_height - 3 * $regfile_height) / 2.0}] $::row_pitch]
foreach inst $regfiles {
  put $inst $regfile_x $regfile_bottom MY
  set regfile_bottom [expr {$regfile_bottom + $regfile_height}]
}

# Southeast: output buffers in two facing columns below the notch edge, a lane each, the second flush east
set outputs [concat [instances_of fakeram7_64x256 {u_vertex_out.*lane\\?\[0}] [instances_of fakeram7_64x256 {u_vertex_out.*lane\\?\[1}]]
set column_d [expr {$high - $buffer_width}]
set column_c [expr {$column_d - $output_channel - $buffer_width}]
set output_top [snap [expr {$corner - $notch_band}] $::row_pitch]
set output_bottom [expr {$output_top - $stack_height}]
check_channel "output channel" $output_channel
check_channel "lane area west of the output buffers" [expr {$column_c - $corner}]
put [lindex $outputs 0] $column_c $output_bottom MY
put [lindex $outputs 1] $column_c [expr {$output_bottom + $buffer_height}] MY
put [lindex $outputs 2] $column_d $output_bottom R0
put [lindex $outputs 3] $column_d [expr {$output_bottom + $buffer_height}] R0

# Northwest: constant banks and microcode banks flush with the north edge, the first also flush west
set constants [instances_of fakeram_256x128]
set microcode [instances_of fakeram_256x64]
set free_width [expr {$corner - $low - 2 * $constant_width - 2 * $microcode_width}]
set constant_channel [snap [expr {$free_width / 2.0}] $site]
check_channel "constant channel" $constant_channel
check_channel "microcode channel" [expr {$free_width - $constant_channel}]
set constant_bottom [snap [expr {$high - $constant_height}] $::row_pitch]
set constant_a $low
set constant_b [expr {$constant_a + $constant_width + $constant_channel}]
put [lindex $constants 0] $constant_a $constant_bottom MY
put [lindex $constants 1] $constant_b $constant_bottom R0

# Microcode banks in two stacked pairs, the first against the back of the shadow bank
set microcode_a [expr {$constant_b + $constant_width}]
set microcode_b [expr {$corner - $microcode_width}]
set microcode_top [snap [expr {$high - $microcode_height}] $::row_pitch]
put [lindex $microcode 0] $microcode_a $microcode_top MY
put [lindex $microcode 1] $microcode_a [expr {$microcode_top - $microcode_height}] MY
put [lindex $microcode 2] $microcode_b $microcode_top R0
put [lindex $microcode 3] $microcode_b [expr {$microcode_top - $microcode_height}] R0

# Block the notch for placement, which does not follow the rows alone
odb::dbBlockage_create [ord::get_db_block] [dbu $corner] [dbu $corner] [dbu $side] [dbu $side]
puts "macros: placement blocked over the notch"
