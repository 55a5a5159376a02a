# Drawn pieces of a routed wire, for comparing two routes of a net
#
# A wire is decoded into the set of its drawn pieces: every segment between two points of a path on
# one layer, with its ends ordered, and every via and patch with its place. Two wires with the same
# set are the same route, however the database encodes them. Sourced by scripts/eco_rerouted_nets.tcl
# and flow/route_repair.tcl; the caller gives a proc abort {message}.

proc wire_pieces {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set pieces {}
  set layer ""
  set last ""
  set steps 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {[incr steps] > 1000000} {
      abort "wire of [[$wire getNet] getName] does not end"
    }
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set last ""
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne "" && $point ne $last} {
          lappend pieces [list $layer {*}[lsort -integer -index 0 [lsort -integer -index 1 [list $last $point]]]]
        }
        set last $point
      } \
      $::odb::dbWireDecoder_VIA {
        lappend pieces [list via [[$decoder getVia] getName] {*}$last]
        set layer [[$decoder getLayer] getName]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        lappend pieces [list via [[$decoder getTechVia] getName] {*}$last]
        set layer [[$decoder getLayer] getName]
      } \
      $::odb::dbWireDecoder_RECT {
        # A patch at the last point: its offsets are not read, so it counts by place and layer
        lappend pieces [list rect $layer {*}$last]
      }
  }
  return [lsort -unique $pieces]
}
