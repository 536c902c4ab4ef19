# CLOCK
create_clock -name clk -period 840 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds scan_en low, so the scan inputs of the flops and the clock gates' test enables are idle.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The table macros have only a typical view, so they carry a 10% derate in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
# Timing views are written without the driving cell, because write_timing_model adds its delay to every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# TOP INTERFACE
# Every port is registered inside the bank and again at the top, so the wire and buffers outside get half a period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]

set_input_delay {*}$outside -max 420 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 420 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
