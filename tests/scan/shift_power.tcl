# Scan shift power

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design fgu
read_spef $::env(POWER_SPEF)

# Read the shift mode's constraints from the project root, where they source each other
cd $::env(POWER_ROOT)
read_sdc constraints/fgu_shift.sdc

# Annotate the recorded activity and price it
read_vcd -scope scan_flush_tb/u_dut $::env(POWER_VCD)
report_activity_annotation
puts "POWER-BEGIN"
report_power
puts "POWER-END"
report_power -instances [get_cells -filter "ref_name =~ fakeram*"]
