# Top timing with the blocks' models, one corner and one mode a session

set corner $::env(QUAD_CORNER)
set mode $::env(QUAD_MODE)
puts "integration: timing of mode $mode at corner $corner"

foreach lib $::env(QUAD_LIBS) {
  read_liberty $lib
}
read_db $::env(QUAD_RESULTS)/6_final.odb
read_spef $::env(QUAD_RESULTS)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(FGU_ROOT)/tests/integration/constraints/fgu_quad_$mode.sdc

set report [open $::env(QUAD_REPORT) w]
puts $report "# fgu_quad timing: mode $mode, corner $corner alone, routed top with extracted wires"
puts $report "# libraries: [join [lmap lib $::env(QUAD_LIBS) {file tail $lib}] {, }]"

# Worst slack of each interface, found through the block pins
set interfaces {
  receive  {rx_valid[*] rx_slot[*] rx_block[*]}
  request  {tx_req_valid[*] tx_req_slot[*]}
  answer   {tx_blk_valid[*] tx_blk[*]}
  reset    {rst_core_n rst_tx_n}
  scan_in  {scan_in[*] scan_en}
  scan_out {scan_out[*]}
}

proc worst_path {pins check} {
  set paths [find_timing_paths -through $pins -path_delay $check -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  return [lindex $paths 0]
}

puts $report [format "%-9s %-6s %10s %-32s %-32s" interface check slack startpoint endpoint]
set worst [dict create max "" min ""]
foreach {interface names} $interfaces {
  set pins [get_pins [lmap name $names {string cat "u_port*/" $name}]]
  foreach check {max min} {
    set path [worst_path $pins $check]
    if {$path eq ""} {
      puts $report [format "%-9s %-6s %10s" $interface [expr {$check eq "max" ? "setup" : "hold"}] "untimed"]
      continue
    }
    set slack [get_property $path slack]
    puts $report [format "%-9s %-6s %10.1f %-32s %-32s" $interface [expr {$check eq "max" ? "setup" : "hold"}] $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {[dict get $worst $check] eq "" || $slack < [dict get $worst $check]} {
      dict set worst $check $slack
    }
  }
}

# Worst slack over the whole top
foreach check {max min} {
  with_output_to_variable text [list report_worst_slack -$check -digits 1]
  regexp {worst slack(?: max| min)?\s+(\S+)} $text -> slack
  puts $report [format "top       %-6s %10s" [expr {$check eq "max" ? "setup" : "hold"}] $slack]
}
puts $report [format "summary %s %s setup %s hold %s" $mode $corner [dict get $worst max] [dict get $worst min]]

# Clock insertion: the top's tree to the shim registers and to the block
# clock pins, and the blocks' own tree from their models
puts $report "\n# clock arrival in ps, mean of early and late rising arrival"
proc rise_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}
foreach {clock port} {clk_core clk_core clk_tx clk_tx} {
  set shims {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![string match u_shim* [get_full_name $pin]]} {
      continue
    }
    set time [rise_arrival $pin $clock]
    if {$time ne ""} {
      lappend shims $time
    }
  }
  if {[llength $shims]} {
    puts $report [format "%-9s shim registers %4d: min %6.1f mean %6.1f max %6.1f" $clock [llength $shims] \
      [tcl::mathfunc::min {*}$shims] [expr {[tcl::mathop::+ {*}$shims] / [llength $shims]}] [tcl::mathfunc::max {*}$shims]]
  }
  foreach pin [lsort [lmap pin [get_pins u_port*/$port] {get_full_name $pin}]] {
    puts $report [format "%-9s %-22s %6.1f" $clock $pin [rise_arrival [get_pins $pin] $clock]]
  }
}
with_output_to_variable text {report_clock_latency -include_internal_latency -digits 1}
puts $report $text

# Worst paths of each interface, setup and hold
foreach {interface names} $interfaces {
  set pins [get_pins [lmap name $names {string cat "u_port*/" $name}]]
  foreach check {max min} {
    if {[worst_path $pins $check] eq ""} {
      continue
    }
    puts $report "\n# worst [expr {$check eq "max" ? "setup" : "hold"}] path through the $interface pins"
    with_output_to_variable text [list report_checks -through $pins -path_delay $check \
      -fields {slew cap input_pins} -digits 1]
    puts $report $text
  }
}

# What the constraints leave untimed
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
puts $report "\n# check_setup"
puts $report $text
close $report
puts "integration: timing of mode $mode at corner $corner done: [dict get $worst max] setup, [dict get $worst min] hold"
