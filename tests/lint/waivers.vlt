`verilator_config
// The scan inputs reach the chains only after the flops are stitched in layout
lint_off -rule UNUSEDSIGNAL -file "*rtl/fgu.sv" -match "*scan_in*"
