# clocks
create_clock -name clk -period 8.333 [get_ports clk]

# The divider's clock gate passes every second clk pulse, so reg_clk is defined on the gate's output with the
# edges 1, 2 and 5 of clk (rising with clk, 16.667 ns).
create_generated_clock -name reg_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clock_reset.u_reg_clock_gate.u_gate/GCLK]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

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
set register_side [at_mean_arrival reg_clk]

# The functional budgets hold here. scan_en and test_mode have no case analysis, so that the flow repairs the shift
# paths too and buffers both like any other input.

# samples
set_input_delay {*}$outside -max 3.727 [get_ports smp_*]
set_input_delay {*}$outside -min 0.0 [get_ports smp_*]

# output queue
set_input_delay {*}$outside -max 4.160 [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$outside -max 4.160 [get_ports {out_valid out_data}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_valid out_data}]

# register port
set_input_delay {*}$register_side -max 6.673 [get_ports {s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata s_axi_wstrb s_axi_bready s_axi_arvalid s_axi_araddr s_axi_rready}]
set_input_delay {*}$register_side -min 0.0 [get_ports {s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata s_axi_wstrb s_axi_bready s_axi_arvalid s_axi_araddr s_axi_rready}]
set_output_delay {*}$register_side -max 6.673 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp}]
set_output_delay {*}$register_side -min 0.0 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp}]

# register phase
set_output_delay {*}$outside -max 6.673 [get_ports reg_phase]
set_output_delay {*}$outside -min 0.0 [get_ports reg_phase]

# trigger
set_input_delay {*}$outside -max 2.947 [get_ports trig_*]
set_input_delay {*}$outside -min 0.0 [get_ports trig_*]

# scan and test
set_input_delay {*}$outside -max 4.167 [get_ports {scan_en test_mode scan_in}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode scan_in}]
# test_mode is static in each mode and only selects between reset paths, which stay timed through both arms
set_false_path -from [get_ports test_mode]
set_output_delay {*}$outside -max 4.167 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]

# With test_mode free the reset ports also reach every flop through the bypass. Only their early side is timed
# here, so that the reset trees get their removal repair, and the sign-off modes judge the late side.
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n reg_rst_n}]
