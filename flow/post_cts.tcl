# After the clock tree

# Drive the east core tree's trunk with its own root cell. The tree builder
# sizes the buffer that starts the trunk for the wire it sees, and on the
# mended RTL's placement it chose a BUFx8 there, 160 um from the split
# buffer and 117 um from the first branch, which put the east registers
# about 20 ps later than the west ones and the capture insertion over 350 ps
# (runs record 40).
if {$::env(FGU_CORE_TREE_SPLIT) > 0} {
  set roots [get_cells -quiet clkbuf_0_core_tree_east*]
  if {[llength $roots] != 1} {
    error "expected one root buffer on the east core tree, found [llength $roots]"
  }
  replace_cell $roots $::env(FGU_CORE_TREE_EAST_ROOT_CELL)
  puts "Core tree: east root [get_full_name $roots] is a $::env(FGU_CORE_TREE_EAST_ROOT_CELL)"
}

# Hang the SRAMs on the register tree again
source $::env(FGU_ROOT)/flow/memory_clocks.tcl

# Read the constraints of every mode again now that the tree exists, so
# that the port budgets count from the mean clock arrival at the registers
source $::env(FGU_ROOT)/flow/modes.tcl
estimate_parasitics -placement

# Keep the input ports' buffers. Repair removes a buffer that it finds
# useless for timing, which left the transmit reset pin wired straight to
# its synchronizer's flops.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {[string match BUF* [[$buffer getMaster] getName]]} {
    $buffer setDoNotTouch 1
  }
}

# Repair setup and hold in every mode and corner, without SLVT
set_dont_use *_ASAP7_75t_SL
repair_timing_helper
detailed_placement
check_placement -verbose

# Summarize setup and hold by clock
set ::timing_summary_stage 4_cts
source $::env(FGU_ROOT)/flow/timing_summary.tcl
