# After global route: timing repaired again with the port budgets read on global-route
# parasitics, then supplies for the new cells
set ::grt_repair_sdc $::env(TOP_SDC)
source $::env(TOP_ROOT)/flow/lib/grt_repair.tcl
source $::env(TOP_ROOT)/flow/tenby_wsb/connect.tcl
