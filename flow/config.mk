# Medellin-GE flow settings for OpenROAD-flow-scripts

# Design and synthesis
include $(dir $(DESIGN_CONFIG))synth.mk

# Timing repair at both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The routed block of the outline's first build missed by 3.2 ps of setup on a path left at +0.2 ps
# at global route. The setup margin covers that and leaves the ECO's hold buffers room on the paths
# that they lengthen. On the 35 endpoints that missed hold at FF after routing with a 5 ps margin, the
# routed slack was up to 21.7 ps below the global route's (median 12.2 ps), so hold is repaired to
# 22 ps there. The repair after routing, which would need one buffer an endpoint, cannot route its
# changes alone (runs/route-repair-second.rst).
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 22
export SLEW_MARGIN = 30

# Floorplan
export PLACE_SITE = asap7sc7p5t
export TARGET_UTILIZATION = 53
# Keep the outline of RTL freeze, which 53% gave from the synthesized netlist
export OUTLINE_SIDE = 245.70
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_post.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/place.tcl
export PLACE_DENSITY ?= 0.55
export SKIP_REPORT_METRICS ?= 1

# Clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route.tcl
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final.tcl
