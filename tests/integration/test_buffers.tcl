# Test pin buffers

# Buffer each shared test pin once a row, in the receive channel, where one
# net still reaches both rows. The pins under case analysis otherwise keep
# one net from the top pin to all four blocks, which the port buffering
# leaves out, and the global router then takes its branches straight
# through the blocks between vertically stacked south pins.
set block [ord::get_db_block]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
}

set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2000.0}]
set count 0
foreach pin {scan_clk scan_en test_mode test_occ_en[0] test_occ_en[1] test_occ_double} {
  dict for {bottom insts} $rows {
    set loads {}
    set nets {}
    foreach inst $insts {
      lappend loads "[$inst getName]/$pin"
      lappend nets [[$inst findITerm $pin] getNet]
    }
    set nets [lsort -unique $nets]
    if {[llength $nets] != 1} {
      continue
    }
    set rows_reached {}
    foreach iterm [[lindex $nets 0] getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        lappend rows_reached [[[$iterm getInst] getBBox] yMin]
      }
    }
    if {[llength [lsort -unique $rows_reached]] < 2} {
      continue
    }
    set y [expr {$bottom / 1000.0 - 4.0}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads -location [list $middle $y] \
      -buffer_name test_buffer -net_name test_net
    incr count
  }
}
puts "Test buffers: $count inserted"
