# ECO procedures

set ::eco_start [clock seconds]

# Report a step with the seconds since the start
proc eco_step {message} {
  puts [format "ECO %4ds  %s" [expr {[clock seconds] - $::eco_start}] $message]
  flush stdout
}

# Extract the wires and read them into every scene. Read by corner name
# alone, they reach only the functional scenes, and the test modes then
# show hold misses on bare wires that sign-off does not see.
proc eco_extract {spef} {
  eco_step "extracting parasitics"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene $::timing_scenes {
    read_spef -corner $scene $spef
  }
  file delete $spef
}

# Name the library's time unit
proc eco_time_unit {} {
  expr {[sta::time_sta_ui 1e-12] == 1.0 ? "ps" : "library units"}
}

# Collect the worst and total negative slack of each scene, and the limit misses
proc eco_figures {} {
  set figures {}
  foreach scene [sta::scenes] {
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      dict set figures $check [$scene name] [list $worst $total]
    }
  }
  dict set figures limit slew [sta::max_slew_violation_count]
  dict set figures limit capacitance [sta::max_capacitance_violation_count]
  dict set figures limit fanout [sta::max_fanout_violation_count]
  return $figures
}

# List every slack under its margin and every limit that is broken
proc eco_needs_repair {figures setup_margin hold_margin} {
  set reasons {}
  foreach {check margin} [list setup $setup_margin hold $hold_margin] {
    dict for {scene slacks} [dict get $figures $check] {
      if {[lindex $slacks 0] < $margin} {
        lappend reasons [format "%s %.2f in %s" $check [lindex $slacks 0] $scene]
      }
    }
  }
  dict for {limit count} [dict get $figures limit] {
    if {$count > 0} {
      lappend reasons "$count $limit misses"
    }
  }
  set ports [eco_unbuffered_ports [ord::get_db_block]]
  if {[llength $ports]} {
    lappend reasons "input ports without a buffer: $ports"
  }
  return $reasons
}

# List the input ports, clocks apart, whose net reaches a cell other than a
# buffer or an inverter. Sign-off wants a buffer between every port and the
# logic; the flow buffers the ports at placement, but timing repair can take
# such a buffer out again where the load sits beside the pin.
proc eco_unbuffered_ports {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} {
        lappend ports [$bterm getName]
        break
      }
    }
  }
  return $ports
}

# Put one buffer between each listed input port and all its loads
proc eco_buffer_ports {ports buffer} {
  foreach port $ports {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set inst [insert_buffer -buffer_cell $buffer -load_pins $loads \
      -buffer_name eco_port -net_name eco_port]
    eco_step "buffered port $port with [get_full_name $inst] ahead of [llength $loads] loads"
  }
}

# Record the master and place of every cell
proc eco_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# List a net's pins by name
proc eco_net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  lsort $terms
}

# Record the pins of every signal and clock net
proc eco_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [eco_net_terms $net]
  }
  return $nets
}

# Sort the cells added, resized, moved and removed since the record
proc eco_changes {block before} {
  set changes [dict create added {} resized {} moved {} removed {}]
  set seen {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    set record [dict get $before $name]
    if {[lindex $record 0] ne [[$inst getMaster] getName]} {
      dict lappend changes resized $name
    } elseif {[lrange $record 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      dict lappend changes moved $name
    }
  }
  foreach name [dict keys $before] {
    if {![dict exists $seen $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Collect the names of the new, resized and moved cells
proc eco_changed_names {changes} {
  set names {}
  foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] {
      dict set names $name 1
    }
  }
  return $names
}

# Lock every placed cell that the repair left alone, so that legalization
# moves only the new and changed ones
proc eco_lock_unchanged {block before changes} {
  set changed [eco_changed_names $changes]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed [$inst getName]]} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

# Check the new and resized cells against the dont-use list
proc eco_check_dont_use {changes patterns} {
  set barred {}
  foreach name [concat [dict get $changes added] [dict get $changes resized]] {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    foreach pattern $patterns {
      if {[string match $pattern [$master getName]]} {
        lappend barred "$name ([$master getName])"
        break
      }
    }
  }
  if {[llength $barred]} {
    error "ECO: [llength $barred] cells on the dont-use list: [lrange $barred 0 9]"
  }
  eco_step "no new or resized cell is on the dont-use list"
}

# Find the nets whose pins changed, or that reach a new, resized or moved cell
proc eco_touched_nets {block before changes} {
  set changed [eco_changed_names $changes]
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [eco_net_terms $net]} {
      lappend touched $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        lappend touched $net
        break
      }
    }
  }
  return $touched
}

# Destroy a net's detailed wire
proc eco_destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Find the nets that a router message names, by net or pin
proc eco_nets_in_message {message} {
  set block [ord::get_db_block]
  set nets {}
  foreach word [split $message " \t\n,;:()'\""] {
    set word [string trim $word "."]
    if {$word eq ""} {
      continue
    }
    set net [$block findNet $word]
    if {$net ne "NULL"} {
      dict set nets $net 1
      continue
    }
    set iterm [$block findITerm $word]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets [$iterm getNet] 1
    }
  }
  lmap net [dict keys $nets] {
    if {[$net isSpecial]} continue
    set net
  }
}

# Route in detail, and route again where the router stops on untouched
# nets (DRT-1231, a pin without access point). Their wires are destroyed
# too before the next try. Returns the violations left.
proc eco_detailed_route {drc_report tries} {
  for {set try 1} {1} {incr try} {
    eco_step "detailed_route, try $try of $tries, [thread_count] threads"
    set failed [catch {
      detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
    } message]
    if {!$failed} {
      set violations [drt::detailed_route_num_drvs]
      eco_step "router finished with $violations violations"
      if {$violations == 0 || $try >= $tries} {
        return $violations
      }
      continue
    }
    set nets [eco_nets_in_message $message]
    if {$try >= $tries || ![llength $nets]} {
      error "ECO: detailed_route stopped: $message"
    }
    eco_step "router stopped ($message), destroying the wires of [llength $nets] more nets"
    foreach net $nets {
      eco_destroy_wire $net
    }
  }
}

# List the hold endpoints under the margin in any scene, worst first
proc eco_hold_endpoints {margin} {
  set worst {}
  foreach scene $::timing_scenes {
    with_output_to_variable text [list report_checks -path_delay min -scenes $scene \
      -slack_max $margin -format end -group_path_count 100000 -endpoint_path_count 1]
    foreach line [split $text \n] {
      if {[regexp {^(\S+/\S+) .* (-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> pin slack]
          && $slack < $margin
          && (![dict exists $worst $pin] || $slack < [dict get $worst $pin])} {
        dict set worst $pin $slack
      }
    }
  }
  lsort -real -stride 2 -index 1 $worst
}

# Buffer the hold endpoints that repair leaves under the margin (RSZ-0064),
# and take a buffer out again where it costs the endpoint its setup margin
proc eco_mend_hold {buffer rounds limit} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set endpoints [lrange [eco_hold_endpoints $::hold_margin] 0 [expr {2 * $limit - 1}]]
    if {![llength $endpoints]} {
      eco_step "every hold endpoint meets the margin"
      return
    }
    eco_step "round $round: buffering [expr {[llength $endpoints] / 2}] hold endpoints under the margin"
    set added {}
    foreach {name slack} $endpoints {
      set inst [insert_buffer -buffer_cell $buffer -load_pins [sta::find_pin $name] \
        -buffer_name eco_hold -net_name eco_hold]
      lappend added [get_full_name $inst] $name
    }
    set undo {}
    foreach {inst name} $added {
      if {[get_property [sta::find_pin $name] slack_max] < $::setup_margin} {
        lappend undo $inst
      }
    }
    # Name every buffer: given no instance, remove_buffers strips the
    # whole design, clock trees too
    set cells [get_cells $undo]
    if {[llength $undo] && [llength $cells] == [llength $undo]} {
      eco_step "taking back [llength $undo] buffers that cost setup"
      remove_buffers $cells
    }
  }
  set left [expr {[llength [eco_hold_endpoints $::hold_margin]] / 2}]
  eco_step "$left hold endpoints stay under the margin after $rounds rounds"
}

# Print and write the table of figures before and after
proc eco_table {file before after changes routed} {
  set unit [eco_time_unit]
  set lines {}
  lappend lines [format "ECO summary, slack in %s, margins setup %.1f and hold %.1f" $unit $::setup_margin $::hold_margin]
  lappend lines ""
  lappend lines [format "%-6s %-18s %11s %11s %11s %11s" check scene "WNS before" "WNS after" "TNS before" "TNS after"]
  foreach check {setup hold} {
    dict for {scene slacks} [dict get $before $check] {
      set later [dict get $after $check $scene]
      lappend lines [format "%-6s %-18s %11.2f %11.2f %11.2f %11.2f" $check $scene \
        [lindex $slacks 0] [lindex $later 0] [lindex $slacks 1] [lindex $later 1]]
    }
  }
  lappend lines ""
  lappend lines [format "%-25s %11s %11s" item before after]
  dict for {limit count} [dict get $before limit] {
    lappend lines [format "%-25s %11d %11d" "max $limit misses" $count [dict get $after limit $limit]]
  }
  foreach kind {added resized moved removed} {
    set count [expr {[dict exists $changes $kind] ? [llength [dict get $changes $kind]] : 0}]
    lappend lines [format "%-25s %11s %11d" "cells $kind" "" $count]
  }
  set violations [expr {[dict exists $changes router_violations] ? [dict get $changes router_violations] : "-"}]
  lappend lines [format "%-25s %11s %11s" "router violations" "" $violations]
  lappend lines "nets routed again: $routed"
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}
