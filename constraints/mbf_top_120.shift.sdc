# clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan shift holds every clock gate open through its test enable, the divider's gate too, so reg_clk is clk itself
# and gets no clock of its own here.
set_case_analysis 1 [get_ports scan_en]

# test_mode hands both reset ports straight to every flop, past the synchronizers
set_case_analysis 1 [get_ports test_mode]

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

# resets
set_input_delay {*}$outside -max 10.0 [get_ports {rst_n reg_rst_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n reg_rst_n}]

# other ports, held by the tester
set_input_delay {*}$outside -max 10.0 [get_ports {smp_* out_ready s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata s_axi_wstrb s_axi_bready s_axi_arvalid s_axi_araddr s_axi_rready trig_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {smp_* out_ready s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata s_axi_wstrb s_axi_bready s_axi_arvalid s_axi_araddr s_axi_rready trig_*}]
set_output_delay {*}$outside -max 10.0 [get_ports {out_valid out_data s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp reg_phase}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_valid out_data s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp reg_phase}]
