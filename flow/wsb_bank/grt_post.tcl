# After global route: timing repaired again with the port budgets read on global-route
# parasitics (run B8's flow report found its input budgets read from a register that routing had
# moved about 100 ps ahead of the mean), then supplies for the new cells
set ::grt_repair_sdc $::env(BANK_SDC)
source $::env(BANK_ROOT)/flow/lib/grt_repair.tcl
source $::env(BANK_ROOT)/flow/wsb_bank/supplies.tcl
