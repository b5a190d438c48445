# Before the clock tree

set block [ord::get_db_block]

# Take the SRAMs off their clock nets, so that the tree builder balances the
# registers alone. It would otherwise give the SRAMs a macro tree of their
# own, clocked well ahead of the registers. post_cts.tcl hangs them on the
# register tree again, in the domain that each one names here.
set ::memory_clock_roots [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  dict set ::memory_clock_roots [$inst getName] [$net getName]
  $clock_pin disconnect
}
puts "Memory clocks: [dict size $::memory_clock_roots] SRAM clock pins taken off the tree"

# Give each controller's own flops a buffer of their own on the clock port,
# so that the port drives the output mux and the capture gate directly. A
# tree on the port net would put its buffers in series with every register
# of the domain, and balance the controller's flops against the whole tree.
set roots {}
foreach mux [$block getInsts] {
  if {![string match u_occ_*.u_select.u_cell [$mux getName]]} {
    continue
  }
  set controller [lindex [split [$mux getName] .] 0]
  set port_net [[$mux findITerm A1] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $loads] \
    -buffer_name ${controller}_clock -net_name ${controller}_clock
  lappend roots [[[$mux findITerm Y] getNet] getName]
  puts "Controller clocks: [$port_net getName] drives [$mux getName] and a buffer for [llength $loads] flops"
}
if {[llength $roots] != 2} {
  error "expected two controller outputs, found [llength $roots]"
}
global_connect

# Build the trees from the controllers' outputs alone, and a trunk on
# scan_clk, which crosses the die from its south pin to both controllers.
# Unbuffered, it reached the two 16 ps apart with 200 ps edges at FF, and
# the output hold of the chains between the domains in shift failed.
lappend roots [[[$block findBTerm scan_clk] getNet] getName]
append ::env(CTS_ARGS) " -clk_nets {$roots}"

# Free the SLVT clock buffers for the tree builder. The dont-use list keeps
# every other step off SLVT, and post_cts.tcl bars them again.
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]
