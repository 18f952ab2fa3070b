# Flow constraints: the functional mode with the test ports left free, so that
# scan shift paths are timed and hold-repaired in the same run
source $::env(BANK_FUNC_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# scan_en and test_mode change only while the shift clock runs at 10 ns. A zero
# delay keeps their paths timed for hold without a core-period budget, which the
# root clock gate, clocked ahead of the tree, could never meet.
set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
