# Hand-off views of one corner

# Run one session a corner, with that corner's Liberty alone. With several
# corners loaded, the fast model gets the slow clock-to-output and hides
# hold at the top.
set corner $::env(HANDOFF_CORNER)
set source_line $::env(HANDOFF_SOURCE)
puts "handoff: corner $corner from $::env(HANDOFF_ODB)"

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# Via and supply-layer resistances as in the flow, then extract the routed
# metal with the platform's rules. ASAP7 ships one RC model, so the three
# corners' SPEF come from the same rules; only the cells change.
source $::env(FGU_ROOT)/flow/layer_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)

# The functional constraints as after the tree: the port budgets follow the
# registers' mean clock arrival, which needs the parasitics read first
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Liberty model of the functional mode
source $::env(FGU_ROOT)/flow/handoff_model.tcl
write_block_model flow/handoff_corner.tcl fgu_$corner func $corner $::env(HANDOFF_LIB)

# Clock insertion and skew per domain: the mean of the early and late
# rising arrival at each register clock pin, SRAMs apart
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

proc measure {report corner drive} {
  foreach {clock port} {occ_core clk_core occ_tx clk_tx} {
    set times {}
    set memories {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
      set time [rise_arrival $pin $clock]
      if {$time eq ""} {
        continue
      }
      if {$inst ne "NULL" && [[$inst getMaster] getType] eq "BLOCK"} {
        lappend memories $time
      } else {
        lappend times $time
      }
    }
    if {![llength $times]} {
      puts $report [format "%-9s %-9s %-6s %-6s %9d  no register reached" $clock $port $corner $drive 0]
      continue
    }
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set srams [expr {[llength $memories] ? [format "%.1f-%.1f" [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories]] : "-"}]
    puts $report [format "%-9s %-9s %-6s %-6s %9d %8.1f %8.1f %8.1f %8.1f %12s" $clock $port $corner $drive \
      [llength $times] $least $mean $most [expr {$most - $least}] $srams]
  }
}

set report [open $::env(HANDOFF_CLOCKS) w]
puts $report "# Clock insertion from the clock port to the register clock pins, in ps, corner $corner"
puts $report "# written by flow/handoff_corner.tcl (make handoff) from $source_line"
puts $report "# mean of early and late rising arrival, SDC derates included; skew is max - min; SRAM clock pins apart"
puts $report "# port ideal: a 0 ps edge at the clock port, as in the Liberty model, whose tables then add the top's own slew"
puts $report "# port sdc: the port driven by the SDC's driving cell, as make clock-report and sign-off measure"
puts $report [format "%-9s %-9s %-6s %-6s %9s %8s %8s %8s %8s %12s" domain port corner port registers min mean max skew srams]
measure $report $corner ideal
# Put back the drivers that the model was written without
set dropped $::env(HANDOFF_SDC).dropped
if {[file exists $dropped]} {
  source $dropped
  measure $report $corner sdc
}
close $report
puts [exec cat $::env(HANDOFF_CLOCKS)]
puts "handoff: corner $corner done"
