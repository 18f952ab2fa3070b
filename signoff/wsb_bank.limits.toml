# wsb_bank: the partition, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.035]

# Outline at about 4:1 and 53% utilization: the placed partition holds about 8,330 um2 of
# standard cells and SRAMs, so its outline is about 15,700 um2, within about 5% either way.
[[goal]]
figure = "die_area_um2"
min = 15000
max = 16600
