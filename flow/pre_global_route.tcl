# Before global routing

# Time and repair every mode on the global routes too
source $::env(FGU_ROOT)/flow/modes.tcl

# Give M6 all its tracks. Over the SRAMs, whose obstructions cover M1 to
# M4, it is the only horizontal layer, and the buffer's read and write data
# cross the back-to-back column pairs on it. With the platform's cut of a
# quarter, about 230 gcell edges there were over capacity, and with a cut of
# a tenth a gcell edge over a bank holds eight of its nine tracks, which
# left one edge a track over once the buffer's lane-1 queue grew. The
# tracks over a bank need no pin access, so detailed routing can fill them.
set_global_routing_layer_adjustment M6 0.0
