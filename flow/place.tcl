# Placement repair settings

# Free scan_mode for repair_design, which leaves a net under case analysis alone. The net
# reaches every clock gate and both reset synchronizers, and would keep a slow edge.
unset_case_analysis [get_ports scan_mode]
