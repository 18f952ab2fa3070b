# Scan enable and test mode trees
# Case analysis holds scan_en and test_mode constant, so the resizer sees no slew on them and
# leaves a port buffer driving every scan flop, clock gate and reset bypass. The constants are
# lifted while the nets are repaired.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Setup repair ahead of legalization, so the placed top is judged on sized and buffered paths
repair_timing_helper -setup
