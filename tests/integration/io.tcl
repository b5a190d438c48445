# Top pins

# Give each block's scan bus the edge nearest its south pins: the lower row
# straight below, the upper row at the die's side in the channel between
# the rows. The shared test, clock and reset pins and the shim seeds enter
# at the south end of the receive channel.
set width [[[ord::get_db] findMaster fgu] getWidth]
set height [[[ord::get_db] findMaster fgu] getHeight]
set placement $::env(QUAD_PLACEMENT)
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]

proc scan_pins {first} {
  set names {}
  for {set bit $first} {$bit < $first + 40} {incr bit} {
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  return $names
}

set lower_top [expr {[lindex $placement 2] + $height / 1000.0}]
foreach {name x y orientation} $placement {
  set port [string range $name end end]
  if {$y < $lower_top} {
    set region "bottom:$x-[expr {$x + $width / 1000.0}]"
  } elseif {$x < $die_width / 2} {
    set region "left:$lower_top-$y"
  } else {
    set region "right:$lower_top-$y"
  }
  set_io_pin_constraint -pin_names [scan_pins [expr {40 * $port}]] -region $region
}

# shared pins at the receive channel
set west_edge [expr {[lindex $placement 1] + $width / 1000.0}]
set east_edge [lindex $placement 5]
set_io_pin_constraint -pin_names {clk_core clk_tx scan_clk rst_core_n rst_tx_n scan_en test_mode
  test_occ_en[0] test_occ_en[1] test_occ_double rx_seed tx_seed
  tx_check[0] tx_check[1] tx_check[2] tx_check[3]} -region "bottom:$west_edge-$east_edge"
