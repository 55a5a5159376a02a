# Clock tree preparation

source [file join [file dirname [info script]] setup.tcl]

# Estimate clock wires on M5, which has under half the resistance of the platform's average wire
set_wire_rc -clock -layer M5

# Take the macro clock pins off their nets, so that the tree balances the registers alone.
# cts_post.tcl hangs them back one level above the leaves, to clock the macros early.
set block [ord::get_db_block]
set record [open $::env(RESULTS_DIR)/macro_clock_pins.txt w]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      puts $record "[$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]"
      $iterm disconnect
      incr count
    }
  }
}
close $record
puts "clock: $count macro clock pins set aside for the tree"
