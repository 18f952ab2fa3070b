# wsb_bank, release 1.2: the released partition with the PE credit refund added by a functional
# ECO (eco/credit_clear). The same limits as the released partition, with a [frozen] table
# against its final database.
include = "signoff/wsb_bank.limits.toml"
name = "wsb_bank-credit_clear"
design = "designs/wsb_bank_credit_clear.json"

[files]
synth = "build/eco_credit_clear/bank/synth.v"
odb = "build/eco_credit_clear/bank/results/asap7/wsb_bank/credit_clear/6_final.odb"
gds = "build/eco_credit_clear/bank/results/asap7/wsb_bank/credit_clear/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# Port budgets from the top's spine stages: a spine input leaves a top register in the same
# column and a return output lands in one, so 700 ps of the cycle stay outside the partition.
[[timing.port]]
name = ["pe_row_credit*"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["pe_row_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["spine_*", "core_rst_n", "test_mode", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.700]

[[timing.port]]
name = ["ret_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.700]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["constraints/wsb_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wsb_bank_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# The partition resets synchronously from a scan flop of its own, so it has no synchronizer for
# test_mode to bypass. The port is kept so that every level has the same test ports.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "synchronous reset from a scan flop, no synchronizer to bypass; port kept for a uniform test interface"

# Full load for the drop: the workload's full-load window (its FIGURE window_start_ns and
# window_end_ns) with every SRAM at 2.5 mW.
[power]
from_ns = 2428
to_ns = 3004
macro_mw.fakeram_256x64 = 2.5

# The released partition's final database is the start. Only the patch's cells may be added; no
# start cell moves, and the clock tree and ports stay as they were.
[frozen]
start = "build/wsb_bank/results/asap7/wsb_bank/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_63131_", "_63132_", "_63133_", "_63134_", "_63135_", "_63136_", "_63137_", "_63138_",
  "_63139_", "_63140_", "_63141_", "_63142_", "_63143_", "_63144_", "_63145_", "_63146_",
  "_63147_", "_63148_", "_63149_", "_68355_", "_68357_", "_68360_", "_68361_", "_68362_",
  "_68365_", "_68366_", "_68367_", "_68370_", "_68371_", "_68372_", "_68373_", "_68375_",
  "_68376_", "_70332_", "_70333_", "_70334_", "_70335_", "_72420_", "_72421_", "_72422_", "_72423_"]
# The removed cells are the gates of the credit counters' old cones that the change leaves
# without a load, as flow/lib/eco_patch.py lists them in build/eco_credit_clear/bank/edits.json.
reason = "the dead gates of the credit counters' old cones are removed"

# Bounds of the patch: eco_patch.py copies 931 gates of the credit counters' new cones (153 old
# nets reused, each proved equal) and removes 41 dead gates, and no start cell moves. The final
# stage's flavour ECO swaps cells for their SLVT or RVT twins in place. The stage's open routing
# lets the router move other nets (flow/lib/eco_functional.tcl, ECO_OPEN_ROUTE), so
# nets_rerouted holds the figure of B12's build with this patch (3405: the new nets, the removed
# ones and the rest with other pins or wiring).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 931

[[goal]]
figure = "cells_removed"
max = 41

[[goal]]
figure = "nets_rerouted"
max = 3405
