# tenby_wsb functional mode (ps, fF)

# clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name ahb_hclk -period 4000 [get_ports ahb_hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# Scan shift and the reset bypass are off in mission mode, so both test inputs are tied low here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ahb_outside [at_mean_arrival ahb_hclk]

# global buffer streams
set gbuf_inputs [get_ports {gbuf_tile_valid gbuf_tile_data[*] gbuf_tile_last gbuf_desc_valid gbuf_desc_data[*]}]
set gbuf_outputs [get_ports {gbuf_tile_ready gbuf_desc_ready}]
set_input_delay {*}$core_outside -max 530 $gbuf_inputs
set_input_delay {*}$core_outside -min 0 $gbuf_inputs
set_output_delay {*}$core_outside -max 530 $gbuf_outputs
set_output_delay {*}$core_outside -min 0 $gbuf_outputs

# PE row ports
set pe_outputs [get_ports {pe_row_valid[*] pe_row_last[*] pe_row_fp8[*] pe_row_addr[*] pe_row_data[*]}]
set_input_delay {*}$core_outside -max 470 [get_ports {pe_row_credit[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {pe_row_credit[*]}]
set_output_delay {*}$core_outside -max 470 $pe_outputs
set_output_delay {*}$core_outside -min 0 $pe_outputs

# scan ports
# The chains are idle in mission mode. Half a core period each way keeps their ports constrained.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 588 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 588 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ahb_outside -max 2000 [get_ports {scan_in[18]}]
set_input_delay {*}$ahb_outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$ahb_outside -max 2000 [get_ports {scan_out[18]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {scan_out[18]}]

# AHB-Lite register port
# ahb_hresetn is released on an ahb_hclk edge, so it is timed as an ordinary AHB input.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready ahb_hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_input_delay {*}$ahb_outside -max 2000 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 2000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# core reset
# core_rst_n is asserted asynchronously and feeds only the reset synchronizer. It gets a zero input
# delay only to start its path, which is then bounded to one core period with no hold check,
# since the synchronizer absorbs any arrival time. The delay has no reference pin, because
# -ignore_clock_latency still counts the reference register's latency (about 1 ns at SS once the
# tree is built) into the port's arrival.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# clock domain crossings
# core_clk and ahb_hclk are asynchronous. Every crossing is a wsb_sync first stage or held data that
# a synchronized handshake qualifies, so each direction is bounded to one core period (the shorter
# one) and its hold check is dropped.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]

# ahb_hresetn also reaches the core copy of the fabric reset through a wsb_sync. Its AHB budget
# already takes 2000 ps of the fabric cycle, so that crossing is bounded at the budget plus one
# core period.
set_max_delay 3176 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks core_clk]
