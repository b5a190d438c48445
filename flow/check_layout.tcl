# Layout checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(LAYER_PARASITICS_FILE)

set check_mode $::env(FGU_CHECK_MODE)
set reports $::env(REPORTS_DIR)
set report [open $reports/check_$check_mode.rpt w]
set block [ord::get_db_block]

proc verdict {report name faults detail} {
  set word [expr {$faults ? "FAIL" : "PASS"}]
  puts $report [format "%-4s %-8s %-22s %s" $word $::check_mode $name $detail]
  flush $report
}

# Read the mode's constraints between the marks that the log check reads
puts "FGU-CONSTRAINTS-BEGIN $check_mode"
if {$check_mode eq "flow"} {
  read_sdc $::env(FGU_SDC_FILE)
} else {
  read_sdc constraints/fgu_$check_mode.sdc
}
puts "FGU-CONSTRAINTS-END $check_mode"
estimate_parasitics -placement

# Find unconstrained endpoints, unclocked registers and ports without delay
check_setup -verbose > $reports/check_setup_$check_mode.rpt
set size [file size $reports/check_setup_$check_mode.rpt]
verdict $report constraints $size "check_setup: [expr {$size ? "see check_setup_$check_mode.rpt" : "clean"}]"

report_checks -path_delay max -group_path_count 1 -format end -scenes slow > $reports/slack_setup_$check_mode.rpt
report_checks -path_delay min -group_path_count 1 -format end -scenes fast > $reports/slack_hold_$check_mode.rpt

if {$check_mode ne "flow"} {
  close $report
  exit
}

# Check that every SRAM is fixed, in its orientation, inside the core and
# clear of the others
set core [$block getCoreArea]
set macros {}
set faults 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "$name is not fixed"
    incr faults
  }
  if {[[$inst getMaster] getName] in $::env(FGU_TURNED_MACROS)} {
    set allowed {R90 R270 MXR90 MYR90}
  } else {
    set allowed {R0 MY MX R180}
  }
  if {[$inst getOrient] ni $allowed} {
    puts "$name stands in [$inst getOrient], not in one of $allowed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "$name lies outside the core"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "$name overlaps [$other getName]"
      incr faults
    }
  }
  lappend macros $inst
}
verdict $report macros $faults "[llength $macros] SRAMs"

# Check that every supply pin is on a supply net and the grid holds together
set faults 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
      incr faults
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "$net: $message"
    incr faults
  }
}
verdict $report supplies $faults "supply pins and the VDD and VSS grids"

# Check that the cells are legal
set faults [catch {check_placement -verbose} message]
verdict $report placement $faults [expr {$faults ? $message : "legal"}]

report_design_area > $reports/design_area.rpt
close $report

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
