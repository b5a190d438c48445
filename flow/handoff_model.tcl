# Liberty model of the block

# Write the model of the loaded corner and mode, with a header naming its
# maker and source. The writer gives the area of the cells; the model takes
# the block's footprint, which the top's area reports and floorplans count.
proc write_block_model {script library mode corner out} {
  set words {func functional shift "scan shift" capture "at-speed capture"}
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set area [format "%.3f" [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]

  set raw $out.raw
  write_timing_model -library_name $library -cell_name fgu $raw
  set in [open $raw r]
  set body [read $in]
  close $in
  file delete $raw
  if {[regsub {(cell \("fgu"\) \{\s*area : )[0-9.]+;} $body "\\1$area;" body] != 1} {
    error "handoff: the model of $mode at $corner has no area line under cell fgu"
  }

  set out_file [open $out w]
  puts $out_file "/* [file tail $out]: written by $script (make handoff) from $::env(HANDOFF_SOURCE) */"
  puts $out_file "/* corner $corner alone, [dict get $words $mode] mode (constraints/fgu_$mode.sdc without set_driving_cell), propagated clocks, extracted parasitics, area of the die */"
  puts -nonewline $out_file $body
  close $out_file
  puts "handoff: model of $mode at $corner in $out, area $area um2"
}
