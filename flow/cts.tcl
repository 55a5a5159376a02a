# Clock tree preparation

# Estimate clock wires on M5, which has under half the resistance of the platform's average wire
set_wire_rc -clock -layer M5
