# Hand-off SDC of one mode

# Read the mode's constraints on the final layout with slow-corner
# parasitics and propagated clocks, as sign-off does, so that the port
# budgets resolve to this layout's reference registers. write_sdc then
# gives a file that sources nothing.
set mode $::env(HANDOFF_MODE)
set source_line $::env(HANDOFF_SOURCE)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc constraints/fgu_$mode.sdc
set_propagated_clock [all_clocks]

set raw $::env(HANDOFF_SDC_OUT).raw
write_sdc -digits 4 $raw
set in [open $raw r]
set body [read $in]
close $in
file delete $raw

# Stand alone: nothing may be sourced or read from elsewhere
foreach line [split $body \n] {
  if {[regexp {^\s*(source|read_sdc|include)\s} $line]} {
    error "handoff: the written SDC of $mode still reads another file: $line"
  }
}

set out [open $::env(HANDOFF_SDC_OUT) w]
puts $out "# fgu_$mode.sdc: written by flow/handoff_sdc.tcl (make handoff) from $source_line"
puts $out "# How it was made: constraints/fgu_$mode.sdc (with the files it sources and /opt/signoff/sdc.tcl)"
puts $out "# was read on that layout with the slow (SS) corner's Liberty and extracted parasitics and"
puts $out "# ::clock_tree_built set, all clocks were propagated, and write_sdc wrote the result flat."
puts $out "# Port budgets therefore name the register whose clock arrival is nearest the mean"
puts $out "# (-reference_pin); times in ps, capacitance in fF. It sources no other file."
puts -nonewline $out $body
close $out
puts "handoff: mode $mode written to $::env(HANDOFF_SDC_OUT)"
