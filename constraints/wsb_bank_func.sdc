# wsb_bank, functional mode (times in ps, loads in fF)

# core_clk
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays are derated by 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Functional operation holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]
# Functional operation holds test_mode low, which keeps every test bypass off.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Spine and return path. Each side of the boundary is a register: the top's
# spine stage in this partition's column, and our own entry or exit register.
# The top gets 700 ps for clock-to-output and the buffered run through the
# spine band, which leaves us 441 ps of the 1141 ps usable period.
set spine_inputs [get_ports {core_rst_n spine_wake spine_valid spine_hdr spine_last spine_abort spine_data[*]}]
set_input_delay {*}$outside -max 700 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set return_outputs [get_ports {ret_gran[*] ret_slot[*] ret_done[*] ret_err[*] ret_err_over[*] ret_err_tag[*]}]
set_output_delay {*}$outside -max 700 $return_outputs
set_output_delay {*}$outside -min 0 $return_outputs

# PE row ports are the cluster's own pins, so they carry the cluster budgets.
set row_outputs [get_ports {pe_row_valid[*] pe_row_last[*] pe_row_fp8[*] pe_row_addr[*] pe_row_data[*]}]
set_output_delay {*}$outside -max 470 $row_outputs
set_output_delay {*}$outside -min 0 $row_outputs
set credit_inputs [get_ports {pe_row_credit[*]}]
set_input_delay {*}$outside -max 470 $credit_inputs
set_input_delay {*}$outside -min 0 $credit_inputs

# scan chain ports come in beside the spine
set_input_delay {*}$outside -max 700 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 700 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
