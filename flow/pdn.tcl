# Power grid

source [file join [file dirname [info script]] setup.tcl]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, and local straps on M5 and M6 as in the kit's own grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0

# Mesh on M8, and on M9 two straps of each net under every column of bumps.
# Bumps of one net stand 50 um apart, VDD at 12.5 um from the die's corner and VSS 25 um further.
set bump_pitch 50.0
set strap_width 1.6
foreach {net column} {VDD 12.5 VSS 37.5} {
  foreach side {-4.0 4.0} {
    set offset [expr {$column + $side - $::core_margin}]
    add_pdn_stripe -grid core -layer M9 -nets $net -width $strap_width -pitch $bump_pitch -offset $offset
  }
}
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing 4.65 -pitch 12.5 -offset 2.0

# Vias down the stack; pitches keep V6 and V8 to the deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: M5 straps down to their M4 pins, twice as dense as the core's over the SRAMs,
# and five times over the register files, which draw 2 mW from 234 um2 each
define_pdn_grid -name memories -macro -cells {fakeram7_64x256 fakeram_256x64 fakeram_256x128} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

define_pdn_grid -name regfiles -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
