# After global placement: release the unit guides, then stitch the chains
source $::env(FGU_ROOT)/flow/release_guides.tcl
source $::env(FGU_ROOT)/flow/scan_stitch.tcl
