# After the tree: port budgets count from the built tree, so the SDC is read
# again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement

# new clock, repair and hold buffers
global_connect
check_supplies
