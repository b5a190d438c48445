# Clock cells

# Hold the controllers' kit cells as instantiated. The repair steps would
# otherwise resize or rebuild the clock muxes and the capture gate.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match u_occ_*.u_*.u_cell $name] || [string match u_occ_*.u_*.u_inv $name]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "Clock cells: $held held"
if {$held != 10} {
  error "expected 10 controller cells, found $held"
}
