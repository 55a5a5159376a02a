# Pin placement

source [file join [file dirname [info script]] setup.tcl]

set side [outline_side]
set ::quarter [expr {$side / 2.0}]
set ::pin_length 0.192

# Give each routing layer its track offset, pitch and least width
set ::track(M4) {0.012 0.048 0.024}
set ::track(M5) {0.012 0.048 0.024}
set ::track(M6) {0.016 0.064 0.032}
set ::track(M7) {0.016 0.064 0.032}

# Spread ports evenly along an edge, alternating two layers
# edge is west (x = 0), south (y = 0) or notch (y = quarter, facing north)
proc spread_pins {ports edge layers from to} {
  global track pin_length quarter
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  puts [format "pins: %d on the %s edge from %.2f to %.2f um, %.3f um apart" $count $edge $from $to $step]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign $track($layer) offset pitch width
    set along [expr {$offset + $pitch * round(($from + ($index + 0.5) * $step - $offset) / $pitch)}]
    switch $edge {
      west {
        set location [list [expr {$pin_length / 2}] $along]
        set size [list $pin_length $width]
      }
      south {
        set location [list $along [expr {$pin_length / 2}]]
        set size [list $width $pin_length]
      }
      notch {
        set location [list $along [expr {$quarter - $pin_length / 2}]]
        set size [list $width $pin_length]
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}

# List a bus from bit 0 up
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Give the span of a group of macros along an axis
proc macro_span {master pattern axis} {
  set low 1e9
  set high -1e9
  foreach inst [instances_of $master $pattern] {
    set box [$inst getBBox]
    if {$axis eq "x"} {
      set low [expr {min($low, [microns [$box xMin]])}]
      set high [expr {max($high, [microns [$box xMax]])}]
    } else {
      set low [expr {min($low, [microns [$box yMin]])}]
      set high [expr {max($high, [microns [$box yMax]])}]
    }
  }
  return [list $low $high]
}

# Vertex port on the west edge beside the input buffers
set vertex_ports [concat {vtx_valid vtx_last vtx_ready} [bus vtx_data 256]]
spread_pins $vertex_ports west {M4 M6} {*}[macro_span fakeram7_64x256 u_vertex_in y]

# State port on the west edge, between the middle of the edge and the constant banks
set state_ports [concat {st_valid st_last st_ready} [bus st_addr 8] [bus st_data 128]]
lassign [macro_span fakeram_256x128 . y] bank_bottom
spread_pins $state_ports west {M4 M6} [expr {$::quarter + 2.0}] [expr {$bank_bottom - 2.0}]

# Output port on the north-facing edge of the notch, above the output buffers
set output_ports [concat {out_valid out_last out_ready} [bus out_data 256]]
spread_pins $output_ports notch {M5 M7} {*}[macro_span fakeram7_64x256 u_vertex_out x]

# Bus, clock, resets and scan on the south edge of the southwest quarter
set bus_ports [concat \
  {s_axi_awvalid s_axi_awready} [bus s_axi_awaddr 14] \
  {s_axi_wvalid s_axi_wready} [bus s_axi_wdata 32] [bus s_axi_wstrb 4] \
  {s_axi_bvalid s_axi_bready} [bus s_axi_bresp 2] \
  {s_axi_arvalid s_axi_arready} [bus s_axi_araddr 14] \
  {s_axi_rvalid s_axi_rready} [bus s_axi_rdata 32] [bus s_axi_rresp 2] irq]
set south_ports [concat $bus_ports {axi_clk_en axi_rst_n clk rst_n scan_enable scan_mode} \
  [bus scan_in 8] [bus scan_out 8]]
spread_pins $south_ports south {M5 M7} 4.0 [expr {$::quarter - 4.0}]

# Refuse a port left without a place
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$term getBPins]] == 0} {
    error "pins: port [$term getName] has no pin"
  }
}
