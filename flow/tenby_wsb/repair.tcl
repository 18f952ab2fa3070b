# Scan enable tree
# Case analysis holds scan_en constant, so the resizer sees no slew on it and leaves a port buffer
# driving every scan flop and clock gate. The constant is lifted while the net is repaired.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

# Setup repair ahead of legalization, so the placed top is judged on sized and buffered paths
repair_timing_helper -setup
