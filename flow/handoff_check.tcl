# Hand-off views read back

set faults 0
proc verdict {ok view text} {
  global faults
  puts [format "handoff-check: %-4s %-40s %s" [expr {$ok ? "PASS" : "FAIL"}] [file tail $view] $text]
  if {!$ok} {
    incr faults
  }
}

# LEF: it must read, and give the block its size, pins and supply layers
set lef $::env(HANDOFF_CHECK_LEF)
set footprint ""
if {[catch {read_lef $::env(HANDOFF_TECH_LEF); read_lef $lef} error]} {
  verdict 0 $lef "read_lef: $error"
} else {
  set master [[ord::get_db] findMaster fgu]
  if {$master eq "NULL"} {
    verdict 0 $lef "read_lef gave no master fgu"
  } else {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set signals 0
    set supply {}
    foreach term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} {
        foreach pin [$term getMPins] {
          foreach box [$pin getGeometry] {
            dict set supply [$term getName] [[$box getTechLayer] getName] 1
          }
        }
      } else {
        incr signals
      }
    }
    set obstructed {}
    foreach box [$master getObstructions] {
      lappend obstructed [[$box getTechLayer] getName]
    }
    set problems {}
    foreach net {VDD VSS} {
      foreach layer {M8 M9} {
        if {![dict exists $supply $net $layer]} {
          lappend problems "no $net pin on $layer"
        }
      }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {$layer ni $obstructed} {
        lappend problems "no obstruction on $layer"
      }
    }
    if {$signals == 0} {
      lappend problems "no signal pins"
    }
    set size [format "%.3f x %.3f um" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
    set footprint [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    verdict [expr {![llength $problems]}] $lef \
      "[$master getType] $size, $signals signal pins, supplies [dict keys $supply] on [lsort -unique [concat {*}[lmap {net layers} $supply {dict keys $layers}]]][expr {[llength $problems] ? "; [join $problems {, }]" : ""}]"
  }
}

# Liberty: each model must read, and hold the cell fgu with its mode's
# clocks and the LEF's footprint as its area
foreach lib $::env(HANDOFF_CHECK_LIBS) {
  if {[catch {open $lib r} in]} {
    verdict 0 $lib "cannot open: $in"
    continue
  }
  set text [read $in]
  close $in
  if {![regexp {cell \("fgu"\) \{\s*area : ([0-9.]+);} $text -> area]} {
    set area ""
  }
  set before [lmap one [get_libs -quiet *] {get_name $one}]
  if {[catch {read_liberty $lib} error]} {
    verdict 0 $lib "read_liberty: $error"
    continue
  }
  set added [lmap one [get_libs -quiet *] {expr {[get_name $one] in $before ? [continue] : [get_name $one]}}]
  if {[llength $added] != 1} {
    verdict 0 $lib "read_liberty added [llength $added] libraries ($added), not one"
    continue
  }
  set cell [get_lib_cells -quiet [lindex $added 0]/fgu]
  if {$cell eq ""} {
    verdict 0 $lib "read_liberty gave no cell fgu in [lindex $added 0]"
    continue
  }
  set pins [get_lib_pins -of_objects $cell]
  set clocks {}
  foreach pin $pins {
    if {[get_property $pin is_clock]} {
      lappend clocks [get_name $pin]
    }
  }
  set problems {}
  set expected [expr {[string match fgu_shift_* [file tail $lib]] ? {scan_clk} : {clk_core clk_tx}}]
  foreach clock $expected {
    if {$clock ni $clocks} {
      lappend problems "$clock is no clock pin"
    }
  }
  if {$area eq ""} {
    lappend problems "no area under cell fgu"
  } elseif {$footprint eq "" || abs($area - $footprint) > 0.01} {
    lappend problems "area $area um2, not the LEF's footprint of [expr {$footprint eq "" ? "(no LEF)" : [format %.3f $footprint]}] um2"
  }
  verdict [expr {![llength $problems]}] $lib \
    "cell [get_name $cell] of [lindex $added 0], [llength $pins] pins, area $area, clocks [lsort $clocks][expr {[llength $problems] ? "; [join $problems {, }]" : ""}]"
}

if {$faults} {
  puts "handoff-check: FAIL $faults of the views"
  exit 1
}
puts "handoff-check: PASS"
