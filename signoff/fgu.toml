# Lumbini-FGU sign-off configuration
include = "signoff/fgu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/base/fgu.v"
def = "build/flow/results/asap7/fgu/eco/6_final.def"
gds = "build/flow/results/asap7/fgu/eco/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/fgu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fgu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fgu_capture.sdc"]

# The fast clocks keep running in shift for the controllers' own
# synchronizers and pulse counters, which the specification's limits leave
# without a shift entry.
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_tx"
modes = ["shift"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

# macros with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# scan added in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan cells after the floorplan and stitched after global placement"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.meta", "u_rst_core.rst"]
reason = "core reset pin, asserted at any time and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_tx_n"]
to = ["u_rst_tx.meta", "u_rst_tx.rst"]
reason = "transmit reset pin, asserted at any time and released through its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.u_xcross.core_hold", "u_egress.u_xcross.rst_cross", "u_egress.u_xcross.u_sync_cross.stable", "u_egress.u_xcross.clear_request", "u_egress.u_xcross.clear_taken"]
reason = "each domain's synchronized reset and its echo, and the core side's request to hold the slot lookup and its acknowledgement, each level taken into the other domain by two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.u_xcross.g_path[*].u_fifo.write_gray", "u_egress.u_xcross.g_path[*].u_fifo.read_gray", "u_egress.u_xcross.u_result.write_gray", "u_egress.u_xcross.u_result.read_gray", "u_egress.u_xcross.reply_gray"]
gated_by = ["u_egress.u_xcross.u_sync_cross.stable", "u_egress.u_xcross.core_hold", "u_egress.u_xcross.rst_cross", "u_rst_core.rst", "u_rst_tx.rst"]
reason = "Gray-coded FIFO pointers and the Gray count of replies sent, one bit changing per step; the synchronizers clear while either domain is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_egress.u_xcross.g_path[*].u_fifo.storage", "u_egress.u_xcross.u_result.storage"]
to = ["u_egress.u_xcross.g_path[*].u_fifo.head_data", "u_egress.u_xcross.u_result.head_data"]
reason = "FIFO words, loaded into the head register only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "static"
from = ["u_core_ctrl.u_cfg.eslot_en", "u_core_ctrl.u_cfg.eslot_path"]
reason = "egress slot table, written by a command only while its slot is not requested, as the interface specification requires, and cleared after a core reset only while u_egress.u_xcross.table_hold holds the lookup, which the core side sees acknowledged through a two-flop synchronizer before it clears, so that the lookup's flops see constant inputs; a transmit reset does not clear the table"

[[crossing]]
scheme = "other"
from = ["u_egress.*"]
to = ["scan_out"]
reason = "chain tails; the scan outputs carry data only in shift, where every chain runs on scan_clk"

[[crossing]]
scheme = "static"
from = ["test_occ_en", "test_occ_double"]
reason = "test pins that the tester sets before the capture window and holds through it"

[[crossing]]
scheme = "static"
from = ["rx_valid", "rx_slot", "rx_block", "tx_req_valid", "tx_req_slot"]
modes = ["shift", "capture"]
reason = "in the test modes the tester holds the shim inputs still while it shifts and captures"

# hand-off views: the committed copies equal the ones that make handoff builds
[[rebuilt]]
committed = "handoff/*.lef"
built = "build/handoff/lef/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/handoff/lib/*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built = "build/handoff/sdc/*.sdc"
