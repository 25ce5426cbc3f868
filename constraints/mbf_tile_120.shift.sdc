# clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan shift holds every clock gate open through its test enable and selects the scan inputs of the flops
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max 10.0 [get_ports scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]

# other ports, held by the tester
set_input_delay {*}$outside -max 10.0 [get_ports {wr_* coef_* clk_en rst_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {wr_* coef_* clk_en rst_n}]
set_output_delay {*}$outside -max 10.0 [get_ports sum_*]
set_output_delay {*}$outside -min 0.0 [get_ports sum_*]
