# Second timing repair on global-route parasitics, after the flow's own (POST_GLOBAL_ROUTE_TCL).
#
# Port budgets count from the register whose clock arrives at the mean, and the SDC picks that
# register when it is read. The flow reads the copy written after the tree, whose register was
# picked on placement parasitics; routed, the same register came out up to 100 ps away from the
# mean, so the flow's hold repair on input ports aimed at the wrong edge and sign-off, which reads
# the SDC on the routed layout, found input hold misses that the flow took for met. Here the SDC
# is read again on global-route parasitics, and setup and hold are repaired once more.
# The caller sets grt_repair_sdc, and may set grt_repair_free_ports and grt_repair_hold_pins.
set ::clock_tree_built 1
read_sdc $::grt_repair_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "grt_repair: before"
report_worst_slack -max
report_worst_slack -min

# Ports that the SDC holds constant (grt_repair_free_ports) get their nets repaired with the
# constants lifted, since the resizer sees no slew on a constant net.
global_route -start_incremental
if {[info exists ::grt_repair_free_ports]} {
  unset_case_analysis [get_ports $::grt_repair_free_ports]
}
repair_design_helper
if {[info exists ::grt_repair_free_ports]} {
  set_case_analysis 0 [get_ports $::grt_repair_free_ports]
}
# The caller may name register clock pins (grt_repair_hold_pins) whose hold is repaired with more
# uncertainty (grt_repair_hold_uncertainty, in the SDC's time unit), lifted again after the repair.
if {[info exists ::grt_repair_hold_pins] && [llength $::grt_repair_hold_pins]} {
  set_clock_uncertainty -hold $::grt_repair_hold_uncertainty $::grt_repair_hold_pins
}
repair_timing_helper
if {[info exists ::grt_repair_hold_pins] && [llength $::grt_repair_hold_pins]} {
  unset_clock_uncertainty -hold $::grt_repair_hold_pins
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "grt_repair: after"
report_worst_slack -max
report_worst_slack -min
