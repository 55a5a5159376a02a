# Routing settings

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out, so that the
# flow's own drop analysis can run on the supply mesh
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Free scan_mode for repair_design, as at placement. Under case analysis its net keeps the edge
# that the placement estimate gave, which global routing shows at about 197 ps at SS.
unset_case_analysis [get_ports scan_mode]

# Repair hold with the kit's delay cells, after setup
source [file join [file dirname [info script]] hold_cells.tcl]
