# After the tree: port budgets count from the built tree, so the SDC is read again before repair
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Our registers are balanced against the partitions' own, which are clocked at the partition pin
# plus the mean insertion delay that the partition's slow view reports.
report_worst_slack -max
set file [open $::env(WSB_BANK_INSERTION)]
set insertion [lindex [read $file] 2]
close $file
set pin_sum 0.0
set pins [get_pins -of_objects [get_cells -filter "ref_name == wsb_bank"] -filter "name == core_clk"]
foreach pin $pins {
  set pin_sum [expr {$pin_sum + [get_property $pin arrival_max_rise]}]
}
set ::clock_balance_target [expr {$pin_sum / [llength $pins] + $insertion}]
puts [format "clock_balance: partition pins at %.1f ps, partition insertion %.1f ps" \
  [expr {$pin_sum / [llength $pins]}] $insertion]
set ::clock_balance_port core_clk
set ::clock_balance_delay_cell BUFx4_ASAP7_75t_L
set ::clock_balance_max_span 40
set ::clock_balance_max_tree_reach 80
set ::clock_balance_tolerance 5
source $::env(TOP_ROOT)/flow/tenby_wsb/clock_balance.tcl
detailed_placement
check_placement
source $::env(TOP_ROOT)/flow/tenby_wsb/clock_check.tcl
check_clock_repairs cts
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold buffers
# The platform bars every *xp* cell, the HB delay cells among them. HB1 and HB2 are freed for hold
# repair alone, because the global buffer inputs miss hold by about 10% of the tree's 1 ns of
# insertion (a reference pin shares no clock path with the capture), which took up to eleven
# BUFx2 on each input. HB4 left too little setup on the same inputs at SS.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
repair_timing_helper

detailed_placement

# A delay cell on a global buffer input also slows its path into the skid register, and
# legalization moves the delay cells out of the crowded west band, so setup is repaired once more
# on the legal placement with the delay cells barred again.
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement
global_connect
check_supplies
