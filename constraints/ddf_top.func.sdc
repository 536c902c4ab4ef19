# CLOCKS
create_clock -name clk -period 840 [get_ports clk]
create_clock -name tb_clk -period 3200 [get_ports tb_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds scan_en low, so the scan inputs of the flops and the clock gates' test enables are idle.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {vrd_valid vrd_data[*]}]

# HEADER INTERFACE
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set header_inputs [get_ports {hdr_valid hdr_data[*] hdr_desc[*] hdr_last}]

set_input_delay {*}$core -max 340 $header_inputs
set_input_delay {*}$core -min 0 $header_inputs
set_output_delay {*}$core -max 340 [get_ports hdr_ready]
set_output_delay {*}$core -min 0 [get_ports hdr_ready]

# VERDICT INTERFACE
set verdict_outputs [get_ports {vrd_valid vrd_data[*]}]

set_input_delay {*}$core -max 420 [get_ports vrd_ready]
set_input_delay {*}$core -min 0 [get_ports vrd_ready]
set_output_delay {*}$core -max 420 $verdict_outputs
set_output_delay {*}$core -min 0 $verdict_outputs

# SCAN PORTS
# Chain 2 holds the timebase flops, so its ports are timed against tb_clk.
set timebase [at_mean_arrival tb_clk]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

set_input_delay {*}$core -max 420 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 420 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$timebase -max 1600 [get_ports {scan_in[2]}]
set_input_delay {*}$timebase -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$timebase -max 1600 [get_ports {scan_out[2]}]
set_output_delay {*}$timebase -min 0 [get_ports {scan_out[2]}]

# RESET PINS
# rst_n and tb_rst_n are asynchronous at the pins and each enters a two-flop synchronizer, so they get a one-period bound and no hold check.
# The zero input delay only gives the bound an arrival to time.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock tb_clk [get_ports tb_rst_n]
set_max_delay 840 -ignore_clock_latency -from [get_ports {rst_n tb_rst_n}]
set_false_path -hold -from [get_ports {rst_n tb_rst_n}]

# TIMEBASE CROSSING
# The tick toggle is the only path from tb_clk to clk and ends on a two-flop synchronizer, so it gets a one-period bound and no hold check.
set_max_delay 840 -ignore_clock_latency -from [get_clocks tb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tb_clk] -to [get_clocks clk]
