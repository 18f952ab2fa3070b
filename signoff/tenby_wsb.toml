# tenby_wsb: the cluster top with eight hardened wsb_bank partitions
include = "signoff/tenby_wsb.limits.toml"
design = "designs/tenby_wsb.json"

[files]
synth = "build/tenby_wsb/synth.v"
odb = "build/tenby_wsb/results/asap7/tenby_wsb/base/6_final.odb"
gds = "build/tenby_wsb/results/asap7/tenby_wsb/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "wsb_bank"
lef = "build/wsb_bank/views/wsb_bank.lef"
gds = "build/wsb_bank/results/asap7/wsb_bank/base/6_final.gds"
lib = { slow = "build/wsb_bank/views/wsb_bank_SS.lib", typical = "build/wsb_bank/views/wsb_bank_TT.lib", fast = "build/wsb_bank/views/wsb_bank_FF.lib" }

# Scan ports have no functional budget in the specification; they are held to a half cycle in
# func and to 2 ns in shift.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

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
