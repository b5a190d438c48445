# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Leave out the controllers' flops and the reset synchronizers
proc kept_plain {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Connect a pin of a new instance to a net, if there is one
proc connect_pin {inst pin net} {
  if {$net ne "NULL" && $net ne ""} {
    [$inst findITerm $pin] connect $net
  }
}

set swapped 0
set inverted 0
set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set master_name [$master getName]
  if {[kept_plain $name]} {
    incr left
    continue
  }

  # Keep the threshold flavour of the flop (the suffix after 75t_)
  if {![regexp {^DFFHQN?x\d+_ASAP7_75t_(\w+)$} $master_name -> flavour]} {
    error "$name: $master_name has no scan twin, keep it out of synthesis"
  }
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]

  set location [$inst getLocation]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set dont_touch [$inst isDoNotTouch]
  if {[$master findMTerm QN] ne "NULL"} {
    set output [[$inst findITerm QN] getNet]
    set plain_output NULL
  } else {
    set output NULL
    set plain_output [[$inst findITerm Q] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  $scan setLocation {*}$location
  $scan setDoNotTouch $dont_touch
  connect_pin $scan D $data
  connect_pin $scan CLK $clock
  connect_pin $scan SE $scan_enable

  # SDFH has only QN: a flop with Q gets an inverter behind it
  if {$plain_output ne "NULL"} {
    set output [odb::dbNet_create $block "${name}_qn"]
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$flavour] "${name}_q"]
    connect_pin $inverter A $output
    connect_pin $inverter Y $plain_output
    incr inverted
  }
  connect_pin $scan QN $output
  incr swapped
}

puts "Scan swap: $swapped flops to SDFHx1, $inverted with an inverter for Q, $left left plain"
if {$swapped == 0} {
  error "no flop was swapped"
}
