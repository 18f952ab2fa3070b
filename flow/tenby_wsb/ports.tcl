# Before global placement, where the flow buffers the input ports: buffer_ports skips inputs under
# case analysis, and the functional SDC holds scan_en and test_mode at 0, so both ports drove
# their whole nets unbuffered (610 ps of slew at SS on test_mode in run T5). The constants are
# lifted here so both get a port buffer, and repair.tcl lifts them again while their nets are
# repaired. Load_design reads the SDC afresh at the next stage.
unset_case_analysis [get_ports {scan_en test_mode}]
