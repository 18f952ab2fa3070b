# After global route: timing repaired again with the port budgets read on global-route
# parasitics, then supplies for the new cells
set ::grt_repair_sdc $::env(TOP_SDC)
# Timing repair clones clock gates after placement, and each clone's SE pin joins scan_en,
# which case analysis hides from repair_design (35 slew misses up to 566 ps at SS in run T9).
set ::grt_repair_free_ports {scan_en test_mode}
source $::env(TOP_ROOT)/flow/lib/grt_repair.tcl
source $::env(TOP_ROOT)/flow/tenby_wsb/connect.tcl
