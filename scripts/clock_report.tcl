# Clock insertion and skew report

# Name each domain by its generated clock and the port of its controller,
# with the specification's limits in ps
set domains {occ_core clk_core occ_tx clk_tx}
set skew_limit 80.0
set insertion_limit 350.0
set corner_order {slow fast typical}

set design $::env(CLOCK_DESIGN)
set report_file $::env(CLOCK_REPORT)
puts "Clock report: $design"

# Read the libraries of every corner, then the design
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
switch [file extension $design] {
  .odb {
    read_db $design
  }
  .v {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef [split [string trim [env_var_or_empty ADDITIONAL_LEFS]]] {
      read_lef $lef
    }
    read_verilog $design
    link_design $::env(CLOCK_TOP)
  }
  default {
    error "$design is neither a database (.odb) nor a netlist (.v)"
  }
}

# Read the constraints as after the tree, with every clock propagated
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# Take the extracted parasitics where there are some, else estimate them
# from the placement; a bare netlist is timed without wires
set spef [env_var_or_empty CLOCK_SPEF]
set block [ord::get_db_block]
if {$spef ne ""} {
  puts "Clock report: parasitics from $spef"
  read_spef $spef
} elseif {[llength [$block getRows]]} {
  puts "Clock report: parasitics estimated from the placement"
  estimate_parasitics -placement
} else {
  puts "Clock report: no layout, so no wire parasitics"
}

# Name the loaded corners in a fixed order
set loaded [expr {[env_var_exists_and_non_empty CORNERS] ? $::env(CORNERS) : {}}]
set corners [lmap corner $corner_order {expr {$corner in $loaded ? $corner : [continue]}}]
if {![llength $corners]} {
  puts "FAIL no slow, fast or typical corner is loaded (CORNERS: $loaded)"
  exit 1
}

# Take a pin's rising-edge arrival of one clock at one corner, midway
# between the early and the late arrival, as the sign-off's mean arrival is
proc rise_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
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

proc is_memory {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  expr {$inst ne "NULL" && [[$inst getMaster] getType] eq "BLOCK"}
}

set report [open $report_file w]
proc say {line} {
  upvar report report
  puts $line
  puts $report $line
}

say "Clock insertion delay from the clock port to the register clock pins, in ps"
say "(mean of early and late arrival, with the SDC's derates; skew is max - min)"
say ""
say [format "%-9s %-9s %-8s %9s %8s %8s %8s %8s  %s" domain port corner registers min mean max skew result]

set faults 0
set memory_lines {}
foreach {clock port} $domains {
  if {![llength [get_clocks -quiet $clock]]} {
    say [format "%-9s %-9s %-8s %9s %8s %8s %8s %8s  %s" $clock $port - 0 - - - - "FAIL no such clock"]
    incr faults
    continue
  }
  set registers {}
  set memories {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[is_memory $pin]} {
      lappend memories $pin
    } else {
      lappend registers $pin
    }
  }
  foreach corner $corners {
    set times {}
    foreach pin $registers {
      set time [rise_arrival $pin $clock $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      say [format "%-9s %-9s %-8s %9d %8s %8s %8s %8s  %s" $clock $port $corner 0 - - - - "FAIL nothing measured"]
      incr faults
      continue
    }
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$most - $least}]
    set misses {}
    if {$most > $insertion_limit} {
      lappend misses "insertion over $insertion_limit"
    }
    if {$skew > $skew_limit} {
      lappend misses "skew over $skew_limit"
    }
    if {[llength $misses]} {
      incr faults
      set result "FAIL [join $misses {, }]"
    } else {
      set result PASS
    }
    say [format "%-9s %-9s %-8s %9d %8.1f %8.1f %8.1f %8.1f  %s" $clock $port $corner [llength $times] \
      $least $mean $most $skew $result]

    # Note each SRAM against the registers' mean
    foreach pin $memories {
      set time [rise_arrival $pin $clock $corner]
      set text [expr {$time eq "" ? "not reached" : [format "%8.1f %+8.1f" $time [expr {$time - $mean}]]}]
      lappend memory_lines [format "%-9s %-8s %-52s %s" $clock $corner [get_full_name $pin] $text]
    }
  }
}

say ""
say "SRAM clock pins, not counted in the skew: arrival, and offset from the registers' mean"
say [format "%-9s %-8s %-52s %8s %8s" domain corner pin arrival offset]
foreach line $memory_lines {
  say $line
}
if {![llength $memory_lines]} {
  say "(none)"
}

say ""
if {$faults} {
  say "Clock report: FAIL, $faults of the domain and corner rows miss a target or measured nothing"
} else {
  say "Clock report: PASS, skew at most $skew_limit ps and insertion at most $insertion_limit ps in every domain and corner"
}
close $report
exit [expr {$faults ? 1 : 0}]
