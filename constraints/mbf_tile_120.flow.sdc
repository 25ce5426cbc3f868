# clock
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The functional budgets hold here. scan_en has no case analysis, so that the flow repairs the shift paths too and
# buffers scan_en like any other input.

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

# scan
set_input_delay {*}$outside -max 4.167 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 4.167 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]

# The core reset's assertion must reach every reset pin of the tile within the grade's bound less the top's share
# (about 2.1 ns to the tile's pin), so the tile's own distribution may take about 0.9 ns. The layout is repaired
# with rst_n arriving 7.0 ns after the mean clock arrival, which leaves the distribution that time less the
# recovery time, while sign-off judges the tile against its 2.6 ns budget above.
set_input_delay {*}$outside -max 7.0 [get_ports rst_n]
