# clock
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan shift is off in functional mode, so the scan flops take their data inputs and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The budgets follow the top's floorplan. The feeder registers each beat next to the tile's north pins, so wr_* arrive
# after a clock-to-output and a short wire (1.3 ns). Coefficients, the clock enable and the synchronized core reset are
# broadcast to all four tiles from registers up to about 4 mm away (2.6 ns). Each sum crosses the feeder band and a gap
# between the lower banks to a register in the compounding channel, about 1.5 mm of wire and its setup (3.9 ns).

# sample writes
set_input_delay {*}$outside -max 1.3 [get_ports wr_*]
set_input_delay {*}$outside -min 0.0 [get_ports wr_*]

# coefficient broadcast
set_input_delay {*}$outside -max 2.6 [get_ports coef_*]
set_input_delay {*}$outside -min 0.0 [get_ports coef_*]

# clock enable and core reset
set_input_delay {*}$outside -max 2.6 [get_ports {clk_en rst_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {clk_en rst_n}]

# patch sums
set_output_delay {*}$outside -max 3.9 [get_ports sum_*]
set_output_delay {*}$outside -min 0.0 [get_ports sum_*]

# scan ports, idle here and given half a period
set_input_delay {*}$outside -max 4.167 [get_ports scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$outside -max 4.167 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]
