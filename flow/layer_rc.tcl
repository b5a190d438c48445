# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give the supply layers the resistance of the extraction rules. The
# platform leaves M8 and M9 without one, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires as M5, where the router puts the trunks. The
# platform's clock value (51 ohm/um) is over twice that of M4 to M7 and
# would make the tree builder chase an insertion delay the routed tree
# does not have.
set_wire_rc -clock -layer M5
