# tenby_wsb, release 1.2: the released top with release 1.1's idle interrupt and the pending
# ERROR_INFO clear added by one functional ECO (eco/idle_irq and eco/credit_clear), on the views
# of release 1.2's partition. The same locked limits as the released top, with a [frozen] table
# against the released top's final database.
include = ["signoff/tenby_wsb.limits.toml", "signoff/tenby_wsb.bumps.toml"]
name = "tenby_wsb-credit_clear"
design = "designs/tenby_wsb_credit_clear.json"

[files]
synth = "build/eco_credit_clear/synth.v"
odb = "build/eco_credit_clear/results/asap7/tenby_wsb/credit_clear/6_final.odb"
gds = "build/eco_credit_clear/results/asap7/tenby_wsb/credit_clear/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "wsb_bank"
lef = "build/eco_credit_clear/bank/views/wsb_bank.lef"
gds = "build/eco_credit_clear/bank/results/asap7/wsb_bank/credit_clear/6_final.gds"
lib = { slow = "build/eco_credit_clear/bank/views/wsb_bank_SS.lib", typical = "build/eco_credit_clear/bank/views/wsb_bank_TT.lib", fast = "build/eco_credit_clear/bank/views/wsb_bank_FF.lib" }
report = "build/signoff/wsb_bank_credit_clear/report.json"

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
# taken alike, and the writable registers hold only CTRL bits 0 to 2 and the clear bit 31 of
# ERROR_INFO.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]"]
reason = "word-wide register port: no byte offset, SEQ taken as NONSEQ, only write-data bits 0 to 2 and 31 are stored"

# The released top's final database is the start. Only the patch's cells may be added; no start
# cell moves, and the clock tree and ports stay as they were.
[frozen]
start = "build/tenby_wsb/results/asap7/tenby_wsb/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The added registers join the register port's and the status block's clock trees. The removed
# cells are the five registers that the change drops or widens (clear_toggle, and the 1-bit
# clear_sequence, hold_clear, snapshot_clear_done and clear_done) and the gates and buffers of the
# old cones that the change leaves without a load, as flow/lib/eco_patch.py lists them in
# build/eco_credit_clear/edits.json.
except = ["u_regs.clear_count[0]$_DFF_P_", "u_regs.clear_count[1]$_DFF_P_",
  "u_regs.clear_pending$_SDFFE_PP0P_", "u_regs.clear_sequence[0]$_SDFFE_PN0P_",
  "u_regs.clear_sequence[1]$_SDFFE_PN0P_", "u_regs.ctrl_idle_irq_enable$_SDFFE_PN0P_",
  "u_regs.hold_clear[0]$_SDFFE_PN0P_", "u_regs.hold_clear[1]$_SDFFE_PN0P_",
  "u_regs.snapshot_clear_done[0]$_DFFE_PP_", "u_regs.snapshot_clear_done[1]$_DFFE_PP_",
  "u_status.clear_done[0]$_SDFFE_PN0P_", "u_status.clear_done[1]$_SDFFE_PN0P_",
  "u_regs.clear_sequence$_SDFFE_PN0P_", "u_regs.clear_toggle$_SDFFE_PN0P_",
  "u_regs.hold_clear$_SDFFE_PN0P_", "u_regs.snapshot_clear_done$_DFFE_PP_",
  "u_status.clear_done$_SDFFE_PN0P_", "_12236_", "_16491_", "_16492_", "_16496_", "_16497_",
  "_16498_", "_16499_", "_16500_", "_16501_", "_16502_", "_16503_", "_16504_", "_16505_",
  "_16506_", "_16507_", "_16508_", "_16509_", "_16606_", "_16607_", "_16608_", "_16609_",
  "_16613_", "_16614_", "_16615_", "_16616_", "_16617_", "_16618_", "_16620_", "_16621_",
  "_16624_", "_16625_", "_16626_", "_18958_", "_18959_", "_18962_", "_18964_", "_18965_",
  "_18966_", "_18967_", "_18968_", "_18969_", "_18970_", "_18971_", "_18972_", "_18973_",
  "_18974_", "_18975_", "_18976_", "_18977_", "_18978_", "_18979_", "_18980_", "_18981_",
  "_18982_", "_18983_", "_18984_", "_18985_", "_18986_", "_18987_", "_18988_", "_18989_",
  "_18990_", "_19493_", "_19494_", "_19495_", "_19496_", "_21059_", "_21060_", "_21061_",
  "_21099_", "_21100_", "_21119_", "_21120_", "_21132_", "_21133_", "_21673_", "_21674_",
  "_21675_", "_21676_", "_21678_", "_21679_", "_21680_", "_21704_", "_21914_", "_21915_",
  "_22274_", "_22275_", "_22308_", "hold14484", "hold14485", "place11585", "place11586",
  "place11587", "place11588", "place11589", "place11590", "place11591", "place11592", "place11593",
  "place11594", "place11595", "place11596", "place11597", "place11598", "place11599", "place11600",
  "place11601", "place11602", "place11603", "place11604", "place11605", "place11606", "place11607",
  "place11608", "place11609", "place11610", "place11611", "place11612", "place11613", "place11614",
  "place9264", "wire13865", "wire13866", "wire13867", "wire13868", "wire13869", "wire13870"]
reason = "the twelve new flops of the register port and the status block join their clock trees, and the five replaced flops and the dead gates of the old cones are removed"

# Bounds from the patch (runs/release-1.2.rst): eco_patch.py copies 141 gates and the 12 new
# flops of both register-port changes, repair_design adds 125 buffers on the changed nets, the
# hold step adds one delay cell, and the 5 replaced flops and 127 dead gates and buffers go. Of
# the nets, 279 are new, 132 go, 177 change their pins or wiring (37 of them held nets that the
# router moved after the stage freed them), and the grid mend redraws VDD and VSS, so 590 nets
# differ.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 279

[[goal]]
figure = "cells_removed"
max = 132

[[goal]]
figure = "nets_rerouted"
max = 590

# Full load for the drop: the workload's full-load window (its FIGURE window_start_ns and
# window_end_ns), with each partition at its own run's power, which counts its SRAMs at 2.5 mW.
[power]
from_ns = 2428
to_ns = 3004
