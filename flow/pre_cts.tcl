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

# Split the core clock's registers at x = FGU_CORE_TREE_SPLIT um into a
# west and an east group, each under a buffer of its own beside the
# controller, and build a tree on each. With the crossing FIFOs' storage
# east of the maps, one tree is rooted at the centroid of all the core
# registers: its first branching point lay at x 152.7 um, the clock of
# every west register ran east to it and back, the tree took six levels
# and the capture insertion passed 350 ps (runs record 35, 37 and 38).
# Each group's tree is rooted at its own centroid instead. The tree builder
# balances each tree on its own, and the west tree is the shorter, so
# FGU_CORE_TREE_WEST_DELAY buffers in front of its buffer bring its latency
# near the east tree's; in a trial without them the two lay about 40 ps
# apart, hold repair added about 1,000 buffers more and global routing
# overflowed (runs record 38). A split of 0 keeps one tree.
proc pin_driver {block pin} {
  lassign [split $pin /] inst_name term_name
  set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no driver on [$net getName]"
}

set split $::env(FGU_CORE_TREE_SPLIT)
if {$split > 0} {
  set mux [$block findInst u_occ_core.u_select.u_cell]
  set core_net [[$mux findITerm Y] getNet]
  set west {}
  set east {}
  foreach iterm [$core_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[lindex [[$iterm getInst] getLocation] 0] / 1000.0 < $split} {
      lappend west $pin
    } else {
      lappend east $pin
    }
  }
  if {![llength $west] || ![llength $east]} {
    error "core tree split at x $split um leaves a side empty ([llength $west] west, [llength $east] east)"
  }
  set at [lmap coordinate [$mux getLocation] {expr {$coordinate / 1000.0}}]
  insert_buffer -buffer_cell $::env(FGU_CORE_TREE_SPLIT_CELL) -load_pins [get_pins $west] \
    -location $at -buffer_name core_tree_west -net_name core_tree_west
  set west_root [pin_driver $block [lindex $west 0]]
  set first [$west_root getName]/A
  for {set k 0} {$k < $::env(FGU_CORE_TREE_WEST_DELAY)} {incr k} {
    insert_buffer -buffer_cell $::env(FGU_CORE_TREE_WEST_DELAY_CELL) -load_pins [get_pins $first] \
      -location $at -buffer_name core_delay_west -net_name core_delay_west
    set first [[pin_driver $block $first] getName]/A
  }
  insert_buffer -buffer_cell $::env(FGU_CORE_TREE_EAST_CELL) -load_pins [get_pins $east] \
    -location $at -buffer_name core_tree_east -net_name core_tree_east
  set east_root [pin_driver $block [lindex $east 0]]
  set roots [lsearch -all -inline -not -exact $roots [$core_net getName]]
  foreach root [list $west_root $east_root] {
    lappend roots [[[$root findITerm Y] getNet] getName]
  }
  puts "Core tree: split at x $split um, [llength $west] registers west and [llength $east] east, $::env(FGU_CORE_TREE_WEST_DELAY) delay buffer(s) west; roots $roots"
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
