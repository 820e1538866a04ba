# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give the power straps on M8 and M9 the extraction rules' resistance, which the platform leaves out and the grid
# analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock nets on M5, where the tree is routed, in place of the platform's generic clock wire.
set_wire_rc -clock -layer M5
