# SRAM clocks

# Give each SRAM a clock buffer of its own, fed from the same net as the
# leaf buffer nearest its clock pin and placed beside that buffer. The SRAM
# is then clocked with the registers around it, and its pin load of 25 fF
# stays off the register leaf nets.
set block [ord::get_db_block]

# Collect the buffers of one tree as {instance input_net output_net},
# through the cells with one input and one output below the root
proc tree_buffers {root} {
  set found {}
  set seen [dict create $root 1]
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isSequential] || [$master getType] ne "CORE"} {
          continue
        }
        set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
        set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {[llength $inputs] != 1 || [llength $outputs] != 1} {
          continue
        }
        set child [[lindex $outputs 0] getNet]
        if {$child eq "NULL" || [dict exists $seen [$child getName]]} {
          continue
        }
        dict set seen [$child getName] 1
        lappend found [list $inst $net $child]
        lappend next $child
      }
    }
    set front $next
  }
  return $found
}

# Keep the buffers that drive register clock pins
proc leaf_buffers {root} {
  set leaves {}
  foreach entry [tree_buffers $root] {
    lassign $entry inst input output
    foreach iterm [$output getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential] && [$iterm isClocked]} {
        lappend leaves [list $inst $input]
        break
      }
    }
  }
  return $leaves
}

# Find the leaf buffers of each domain
set leaves [dict create]
foreach root_name [lsort -unique [dict values $::memory_clock_roots]] {
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "clock net $root_name is gone after the tree"
  }
  dict set leaves $root_name [leaf_buffers $root]
  if {![llength [dict get $leaves $root_name]]} {
    error "the tree of $root_name has no leaf buffer"
  }
  puts "Memory clocks: tree of $root_name has [llength [dict get $leaves $root_name]] leaf buffers"
}

# Hang each SRAM on the input net of its nearest leaf buffer
set index 0
dict for {name root_name} $::memory_clock_roots {
  set clock_pin [[$block findInst $name] findITerm clk]
  lassign [$clock_pin getAvgXY] -> pin_x pin_y
  set nearest ""
  set best_distance 0
  foreach leaf [dict get $leaves $root_name] {
    lassign [[lindex $leaf 0] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best_distance} {
      set nearest $leaf
      set best_distance $distance
    }
  }
  lassign $nearest leaf_buffer tap
  lassign [$leaf_buffer getLocation] x y
  set master [[$leaf_buffer getMaster] getName]

  $clock_pin connect $tap
  insert_buffer -buffer_cell $master -load_pins [get_pins $name/clk] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_memory_$index -net_name clock_memory_$index
  puts [format "Memory clocks: %-46s %s beside %s, %.1f um away" $name $master \
    [$leaf_buffer getName] [ord::dbu_to_microns $best_distance]]
  incr index
}

# Join the supply pins of the new buffers
global_connect
