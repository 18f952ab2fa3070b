# tenby_wsb: the cluster top with eight hardened wsb_bank partitions
include = ["signoff/tenby_wsb.limits.toml", "signoff/tenby_wsb.bumps.toml"]
design = "designs/tenby_wsb.json"

[files]
synth = "build/tenby_wsb/synth.v"
odb = "build/tenby_wsb/results/asap7/tenby_wsb/eco/6_final.odb"
gds = "build/tenby_wsb/results/asap7/tenby_wsb/eco/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "wsb_bank"
lef = "build/wsb_bank/views/wsb_bank.lef"
gds = "build/wsb_bank/results/asap7/wsb_bank/eco/6_final.gds"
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

# Clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.control_acknowledge", "u_regs.control_request", "u_regs.snapshot_acknowledge", "u_regs.snapshot_request", "u_reset.core_running"]
reason = "toggle handshakes between the register port and the core, and the core's running flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_reset.u_fabric_rst_sync.meta"]
modes = ["func"]
reason = "asynchronous fabric reset, released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_rst_sync.meta"]
modes = ["func"]
reason = "asynchronous core reset, released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_enable", "u_regs.hold_clear"]
reason = "CTRL is held in the fabric domain while a control request is open, and the core loads it when its synchronized copy of control_request changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot_tiles_done", "u_regs.snapshot_tiles_accepted", "u_regs.snapshot_record_valid", "u_regs.snapshot_record_tag", "u_regs.snapshot_clear_done", "u_regs.snapshot_record_kind", "u_regs.snapshot_idle", "u_regs.snapshot_error_count"]
reason = "the status snapshot is held in the core domain while a snapshot request is open, and the fabric copies it when its synchronized copy of snapshot_request changes"

# The register port is word-wide: the byte offset is not decoded, SEQ and NONSEQ transfers are
# taken alike, and the writable registers hold only CTRL bits 0 and 1 and the clear bit 31 of
# ERROR_INFO.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]"]
reason = "word-wide register port: no byte offset, SEQ taken as NONSEQ, only write-data bits 0, 1 and 31 are stored"

# Full load for the drop: the workload's full-load window (its FIGURE window_start_ns and
# window_end_ns), with each partition at its own run's power, which counts its SRAMs at 2.5 mW.
[power]
from_ns = 2428
to_ns = 3004
