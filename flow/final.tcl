# Final report settings

source [file join [file dirname [info script]] route.tcl]

# Keep the die's own obstructions. The L outline's notch carries obstructions that the database
# reserves for itself, and the stock final step, which deletes every obstruction before it writes
# the DEF, stops on them (ODB-1111).
if {[info commands ::odb::dbObstruction_destroy_all] eq ""} {
  rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_all
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {[$obstruction isSystemReserved]} {
      return
    }
    ::odb::dbObstruction_destroy_all $obstruction
  }
}
