# wsb_bank: the partition, hardened once and placed eight times
include = "signoff/wsb_bank.limits.toml"
design = "designs/wsb_bank.json"

[files]
synth = "build/wsb_bank/results/1_synth.v"
odb = "build/wsb_bank/results/6_final.odb"
gds = "build/wsb_bank/results/6_final.gds"

[[macro]]
name = "fakeram_256x64"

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
