# Second timing repair on global-route parasitics, after the flow's own (POST_GLOBAL_ROUTE_TCL).
#
# Port budgets count from the register whose clock arrives at the mean, and the SDC picks that
# register when it is read. The flow reads the copy written after the tree, whose register was
# picked on placement parasitics; routed, the same register came out up to 100 ps away from the
# mean, so the flow's hold repair on input ports aimed at the wrong edge and sign-off, which reads
# the SDC on the routed layout, found input hold misses that the flow took for met. Here the SDC
# is read again on global-route parasitics, and setup and hold are repaired once more.
# The caller sets grt_repair_sdc.
set ::clock_tree_built 1
read_sdc $::grt_repair_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "grt_repair: before"
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design_helper
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "grt_repair: after"
report_worst_slack -max
report_worst_slack -min
