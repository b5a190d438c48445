# Test-mode models of one corner

# Run one session a corner and mode, with that corner's Liberty alone, on
# the parasitics that the corner's own session extracted
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
puts "handoff: $mode model at $corner from $::env(HANDOFF_ODB)"

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
source $::env(FGU_ROOT)/flow/layer_rc.tcl
read_spef $::env(HANDOFF_SPEF)

# The mode's constraints as after the tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

source $::env(FGU_ROOT)/flow/handoff_model.tcl
write_block_model flow/handoff_mode.tcl fgu_${mode}_$corner $mode $corner $::env(HANDOFF_LIB)
puts "handoff: $mode model at $corner done"
