# Timing summary by clock

# Sum the failing endpoints of each path group into REPORTS_DIR/NAME_timing.rpt:
# setup at the slow corner, hold at every corner, in each scene
set summary_file $::env(REPORTS_DIR)/${::timing_summary_stage}_timing.rpt
set summary [open $summary_file w]
set scenes [expr {[info exists ::timing_scenes] ? $::timing_scenes : $::env(CORNERS)}]
puts $summary [format "%-6s %-14s %-13s %10s %12s %8s" check scene group wns tns failing]
foreach scene $scenes {
  set checks [expr {[string match *slow $scene] ? {max min} : {min}}]
  foreach check $checks {
    with_output_to_variable text [list report_checks -path_delay $check -scenes $scene -format end \
      -group_path_count 100000 -endpoint_path_count 1 -digits 2]
    set group ""
    set worst [dict create]
    set total [dict create]
    set failing [dict create]
    foreach line [split $text \n] {
      if {[regexp {^\S+/\S+ group (\S+)} $line -> group]} {
        dict set worst $group ""
        dict set total $group 0.0
        dict set failing $group 0
        continue
      }
      if {$group eq "" || ![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
        continue
      }
      if {[dict get $worst $group] eq "" || $slack < [dict get $worst $group]} {
        dict set worst $group $slack
      }
      if {$slack < 0} {
        dict set total $group [expr {[dict get $total $group] + $slack}]
        dict incr failing $group
      }
    }
    dict for {group slack} $worst {
      puts $summary [format "%-6s %-14s %-13s %10s %12.2f %8d" [expr {$check eq "max" ? "setup" : "hold"}] \
        $scene $group $slack [dict get $total $group] [dict get $failing $group]]
    }
  }
}
close $summary
puts "Timing summary: $summary_file"
puts [exec cat $summary_file]
