# Scan chain stitching

namespace eval scan {
  variable domain_of_net [dict create]
}

# Follow a clock net back through buffers, inverters and gates to the
# controller output that roots its domain
proc scan::domain_of {net} {
  variable domain_of_net
  set start $net
  if {[dict exists $domain_of_net $start]} {
    return [dict get $domain_of_net $start]
  }
  set domain ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [scan::driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[lsearch -exact $::env(SCAN_CLOCK_ROOTS) $name] >= 0} {
      set domain $name
      break
    }
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[$master findMTerm A] ne "NULL" && [llength [scan::inputs_of $inst]] == 1} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  dict set domain_of_net $start $domain
  return $domain
}

proc scan::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan::clock_pin {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc scan::inputs_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc scan::center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A register that takes its data from the other domain through at most two
# gates (a synchronous reset and a buffer) is taken for a synchronizer's
# first stage, which must not drive a scan output
proc scan::first_stage {inst domain} {
  set seen [dict create]
  set front [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 3 && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set driver [scan::driver_of $net]
      if {$driver eq ""} {
        continue
      }
      set source [$driver getInst]
      if {[[$source getMaster] isSequential]} {
        set clock [scan::clock_pin $source]
        if {$clock eq ""} {
          continue
        }
        set other [scan::domain_of [$clock getNet]]
        if {$other ne "" && $other ne $domain} {
          return 1
        }
        continue
      }
      foreach input [scan::inputs_of $source] {
        lappend next [$input getNet]
      }
    }
    set front $next
  }
  return 0
}

# Cut one domain's registers into chains of near equal length: columns
# across the domain's area, pieces up each column, and a serpentine in
# bands inside each piece
proc scan::cut_chains {flops count} {
  set xs [lmap entry $flops {lindex $entry 1}]
  set ys [lmap entry $flops {lindex $entry 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {max(1, min($count, round(sqrt($count * double($width) / $height))))}]
  set band [ord::microns_to_dbu 5.0]

  set sorted [lsort -integer -index 1 $flops]
  set total [llength $sorted]
  set chains {}
  set taken 0
  set made 0
  for {set column 0} {$column < $columns} {incr column} {
    set pieces [expr {$count / $columns + ($column < $count % $columns ? 1 : 0)}]
    set size [expr {round(double($total) * ($made + $pieces) / $count) - $taken}]
    set members [lsort -integer -index 2 [lrange $sorted $taken [expr {$taken + $size - 1}]]]
    set start 0
    for {set piece 0} {$piece < $pieces} {incr piece} {
      set end [expr {round(double($size) * ($piece + 1) / $pieces)}]
      set chain [lrange $members $start [expr {$end - 1}]]
      set ordered {}
      foreach entry $chain {
        set row [expr {[lindex $entry 2] / $band}]
        set key [expr {$row % 2 ? -[lindex $entry 1] : [lindex $entry 1]}]
        lappend ordered [list $row $key {*}$entry]
      }
      set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
      lappend chains [lmap entry $ordered {lindex $entry 2}]
      set start $end
    }
    incr taken $size
    incr made $pieces
  }
  return $chains
}

# A register whose output reaches a register of the other domain through at
# most two gates is the source of a crossing, which must not drive a scan
# output either
proc scan::feeds_other {inst domain} {
  set seen [dict create]
  set front [list [[$inst findITerm QN] getNet]]
  for {set level 0} {$level < 3 && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] isSequential]} {
          set clock [scan::clock_pin $load]
          if {$clock ne ""} {
            set other [scan::domain_of [$clock getNet]]
            if {$other ne "" && $other ne $domain} {
              return 1
            }
          }
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return 0
}

proc scan::stitch {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set chain_count $::env(SCAN_CHAINS)
  set longest $::env(SCAN_MAX_LENGTH)

  # Sort the scan registers by domain
  set members [dict create]
  foreach root $::env(SCAN_CLOCK_ROOTS) {
    dict set members $root {}
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set domain [scan::domain_of [[$inst findITerm CLK] getNet]]
    if {$domain eq ""} {
      error "[$inst getName]: its clock comes from no controller"
    }
    dict lappend members $domain [list $inst {*}[scan::center $inst]]
  }

  # Share the chains out by register count, none longer than the limit
  set total 0
  dict for {domain flops} $members {
    incr total [llength $flops]
  }
  set counts [dict create]
  set given 0
  dict for {domain flops} $members {
    set least [expr {([llength $flops] + $longest - 1) / $longest}]
    set share [expr {max($least, round(double($chain_count) * [llength $flops] / $total))}]
    dict set counts $domain $share
    incr given $share
  }
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  dict incr counts $largest [expr {$chain_count - $given}]
  dict for {domain flops} $members {
    set count [dict get $counts $domain]
    if {$count * $longest < [llength $flops] || ($count < 1 && [llength $flops])} {
      error "$domain: [llength $flops] registers do not fit into $count chains"
    }
  }

  # Cut the chains and keep a synchronizer's first stage and a crossing's
  # source off every end
  set chains {}
  dict for {domain flops} $members {
    if {![llength $flops]} {
      continue
    }
    foreach chain [scan::cut_chains $flops [dict get $counts $domain]] {
      set chain [lmap entry $chain {lindex $entry 0}]
      for {set back [expr {[llength $chain] - 1}]} {$back >= 0} {incr back -1} {
        set candidate [lindex $chain $back]
        if {![scan::first_stage $candidate $domain] && ![scan::feeds_other $candidate $domain]} {
          break
        }
      }
      if {$back < 0} {
        error "$domain: a chain holds only synchronizer first stages"
      }
      set tail [lindex $chain $back]
      set chain [concat [lreplace $chain $back $back] [list $tail]]
      lappend chains [list $domain $chain]
    }
  }

  # Give the chains to the ports in the order of their heads from the west
  set ordered [lsort -integer -index 0 [lmap entry $chains {
    list [lindex [scan::center [lindex $entry 1 0]] 0] {*}$entry
  }]]

  set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  puts $report [format "%-6s %-28s %7s  %s" chain domain length "head -> tail"]
  set index 0
  foreach entry $ordered {
    lassign $entry -> domain chain
    set input [scan::port_net_inside [$block findBTerm "scan_in\[$index\]"]]
    set previous $input
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set previous [scan::output_net $flop]
    }
    scan::drive_output [$block findBTerm "scan_out\[$index\]"] $previous [lindex $chain end]
    puts $report [format "%-6d %-28s %7d  %s -> %s" $index $domain [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
  }
  close $report

  # Join the supply pins of the new port buffers
  global_connect
  puts "Scan stitch: [llength $ordered] chains over [dict size $members] domains, $total registers"
}

# The net that a scan input reaches inside its port buffer, if it has one
proc scan::port_net_inside {port} {
  set net [$port getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Turn a name into letters, digits and underscores only. A bracket inside a
# name reads as a bus index in the netlist and the parasitics, and the
# extracted net then no longer finds its pins.
proc scan::plain_name {name} {
  regsub -all {[^A-Za-z0-9_]} $name _ plain
  return $plain
}

# The QN net of a register, made if nothing reads it yet
proc scan::output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [scan::plain_name "[$flop getName]_scan"]]
    $iterm connect $net
  }
  return $net
}

# Replace the tie cell behind a scan output with the end of its chain
proc scan::drive_output {port net tail} {
  set block [ord::get_db_block]
  set tied [$port getNet]
  while {1} {
    set driver [scan::driver_of $tied]
    if {$driver eq ""} {
      error "[$port getName] has no driver to replace"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match TIE* $master_name]} {
      $driver disconnect
      if {![llength [lmap iterm [$inst getITerms] {expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" ? $iterm : [continue]}}]]} {
        odb::dbInst_destroy $inst
      }
      break
    }
    if {![string match BUF* $master_name]} {
      error "[$port getName] is driven by $master_name, not by a tie cell"
    }
    set tied [[$inst findITerm A] getNet]
  }

  # Move the loads of the tied net onto the chain, or buffer the port
  if {[llength [$tied getBTerms]]} {
    set flavour [lindex [split [[$tail getMaster] getName] _] end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour] [scan::plain_name "[$port getName]_scan"]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tied
    $buffer setLocation {*}[scan::center $tail]
    $buffer setPlacementStatus PLACED
  } else {
    foreach iterm [$tied getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $tied
  }
}

scan::stitch
