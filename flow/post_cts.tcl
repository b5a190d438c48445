# After the clock tree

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
