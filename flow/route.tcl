# Routing settings

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out, so that the
# flow's own drop analysis can run on the supply mesh
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
