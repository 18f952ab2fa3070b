# tenby_wsb: the cluster top, with eight wsb_bank partitions
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[corner]]
name = "SS"
role = "slow"
rc = "max"

[[corner]]
name = "TT"
role = "typical"
rc = "nom"

[[corner]]
name = "FF"
role = "fast"
rc = "min"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176

[[timing.clock]]
name = ["ahb_hclk"]
modes = ["func"]
period_ns = 4.0

[[timing.clock]]
name = ["core_clk", "ahb_hclk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = ["gbuf_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["pe_row_credit*"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["pe_row_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "row_rate_per_child"
value = "bench_child_rows_per_kcycle * 16 / (1000 * bench_lanes)"
min = 0.9
