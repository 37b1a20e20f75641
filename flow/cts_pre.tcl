# Before the clock tree of steatite_ll: clock wire estimate and the clock
# network's clusters

# The platform estimates clock wires at the average of all layers, 51 ohm/um;
# the tree runs on M5 and above, at 19 ohm/um.
set_wire_rc -clock -layer M5

source $::env(PROJECT_DIR)/flow/clock_gates.tcl
