# Layer and wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the tree is routed, not at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
