# After the tree: the gated and free branches balanced against one target, then timing
# repaired. Port budgets count from the built tree, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# balance and legalize
set ::clock_balance_port core_clk
set ::clock_balance_delay_cell BUFx4_ASAP7_75t_L
set ::clock_balance_max_span 40
set ::clock_balance_tolerance 5
source $::env(BANK_ROOT)/flow/lib/clock_balance.tcl
detailed_placement
check_placement

# timing repair on the balanced tree
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement

# new clock, repair and hold buffers
global_connect
check_supplies
