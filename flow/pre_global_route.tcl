# Before global routing

# Time and repair every mode on the global routes too
source $::env(FGU_ROOT)/flow/modes.tcl

# Give M6 nearly all its tracks. Over the SRAMs, whose obstructions cover
# M1 to M4, it is the only horizontal layer, and the read data of the
# banks crosses the back-to-back column pairs on it. With the platform's
# cut of a quarter, about 230 gcell edges there were over capacity.
set_global_routing_layer_adjustment M6 0.10
