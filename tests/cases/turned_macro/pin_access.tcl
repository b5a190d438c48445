# Pin access of a turned map macro

# Read the kit's technology and the macro's abstract under test
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(ACCESS_LEF)

# Place two copies with each signal pin wired to its twin, so that every pin
# needs an access point
set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db] access]
$block setDieArea [odb::Rect 0 0 400000 400000]
set master [$db findMaster fakeram7_2048x39]
set copies [list [odb::dbInst_create $block $master copy0] [odb::dbInst_create $block $master copy1]]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [odb::dbNet_create $block [$mterm getName]]
  foreach copy $copies {
    odb::dbITerm_connect [$copy findITerm [$mterm getName]] $net
  }
}

# Put the pins' centres on the M4 and M5 tracks: x on a 48 nm step and, for a
# turned copy, the pin edge 12 nm off an M4 track
if {$::env(ACCESS_ORIENT) in {R0 MY MX R180}} {
  set rows {9984 199968}
} else {
  set rows {10030 200014}
}
foreach copy $copies y $rows {
  $copy setOrient $::env(ACCESS_ORIENT)
  $copy setLocation 10032 $y
  $copy setPlacementStatus FIRM
}
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7

# Report the access points found and the pins without one
puts "pin access: $::env(ACCESS_ORIENT) [file tail $::env(ACCESS_LEF)]"
if {[catch {pin_access} message]} {
  puts "pin access: $message"
}
