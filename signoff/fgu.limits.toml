# Lumbini-FGU: limits from the block specification
kind = "block"
kit = "asap7"

# planned size: a ceiling at twice the 48,000-cell estimate
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the IR analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeram7_256x32 = 1.0

[timing]
max_delay_ns = 1.0

# functional and at-speed capture clocks
[[timing.clock]]
name = "clk_core"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "occ_core"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_tx"
modes = ["func", "capture"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = "occ_tx"
modes = ["func", "capture"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

# scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "occ_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "occ_tx"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# west: receive shim, adjacent
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.4]

# east: transmit shim requests and returned blocks
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.576]
output_ns = [0.0, 0.576]

# south: test pins at half the scan_clk period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "test_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

# sustained throughput of the workload run
[[goal]]
figure = "bench_fgu_blocks_per_kcycle"
min = 625

# egress request to returned block, in clk_tx cycles
[[goal]]
figure = "bench_egress_latency_cycles"
max = 7

# outline fixed at RTL freeze: 2:1 at 54% utilisation of the core by cells,
# taps and SRAMs. Routed cells and taps 9,474 um2 plus SRAMs 19,765 um2 give a
# core of 54,146 um2, a die of about 333 x 166.6 um (55,500 um2); the bound
# leaves 0.5% for the site grid.
[[goal]]
figure = "die_area_um2"
max = 55800
