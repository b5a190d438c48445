# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Spread a list of ports evenly between two points of one edge
proc place_row {ports edge layer first last} {
  upvar die_width die_width
  set count [llength $ports]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1.0) : 0}]
  set index 0
  foreach port $ports {
    set along [expr {$first + $index * $step}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Name the bits of one lane: valid, slot, then block
proc lane_ports {valid slot block lane {valid_out ""}} {
  set ports [list "$valid\[$lane\]"]
  for {set bit [expr {5 * $lane}]} {$bit < 5 * $lane + 5} {incr bit} {
    lappend ports "$slot\[$bit\]"
  }
  if {$valid_out ne ""} {
    lappend ports "$valid_out\[$lane\]"
  }
  for {set bit [expr {66 * $lane}]} {$bit < 66 * $lane + 66} {incr bit} {
    lappend ports "$block\[$bit\]"
  }
  return $ports
}

set middle [expr {$die_height / 2.0}]

# west: receive lanes below and above the core clock
place_pin -pin_name clk_core -layer M4 -location [list 0 $middle] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer M4 -location [list 0 [expr {$middle - 1.5}]] -force_to_die_boundary
place_row [lane_ports rx_valid rx_slot rx_block 0] west M4 4.0 [expr {$middle - 4.0}]
place_row [lane_ports rx_valid rx_slot rx_block 1] west M4 [expr {$middle + 3.0}] [expr {$die_height - 4.0}]

# east: transmit lanes below and above the transmit clock
place_pin -pin_name clk_tx -layer M4 -location [list $die_width $middle] -force_to_die_boundary
place_pin -pin_name rst_tx_n -layer M4 -location [list $die_width [expr {$middle - 1.5}]] -force_to_die_boundary
place_row [lane_ports tx_req_valid tx_req_slot tx_blk 0 tx_blk_valid] east M4 4.0 [expr {$middle - 4.0}]
place_row [lane_ports tx_req_valid tx_req_slot tx_blk 1 tx_blk_valid] east M4 [expr {$middle + 3.0}] [expr {$die_height - 4.0}]

# south: chain pins in pairs, test controls in the middle
set south {}
for {set chain 0} {$chain < 40} {incr chain} {
  if {$chain == 20} {
    lappend south scan_clk scan_en test_mode {test_occ_en[0]} {test_occ_en[1]} test_occ_double
  }
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_row $south south M5 6.0 [expr {$die_width - 6.0}]

# Fail here if a port was left out
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$term getName] has no place on the die edge"
  }
}
