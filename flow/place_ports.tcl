# Port buffers beside their pins

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]

# Move each port's buffer beside the port's pin
# Global placement pulls a port buffer toward the register behind it, and the wire from there to
# the pin then carries the port's whole load with the buffer's small drive.
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved
}
puts "ports: $moved port buffers moved beside their pins"
