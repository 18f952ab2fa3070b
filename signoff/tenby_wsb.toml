# tenby_wsb: the cluster top with eight hardened wsb_bank partitions
include = "signoff/tenby_wsb.limits.toml"
design = "designs/tenby_wsb.json"

[files]
synth = "build/tenby_wsb/results/1_synth.v"
odb = "build/tenby_wsb/results/6_final.odb"
gds = "build/tenby_wsb/results/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "wsb_bank"
lef = "build/wsb_bank/views/wsb_bank.lef"
gds = "build/wsb_bank/results/6_final.gds"
lib = { slow = "build/wsb_bank/views/wsb_bank_SS.lib", typical = "build/wsb_bank/views/wsb_bank_TT.lib", fast = "build/wsb_bank/views/wsb_bank_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tenby_wsb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tenby_wsb_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
