# Timisoara-MBF top level after ECO 4 (the mend of the feeder, register-reset and coefficient-memory faults, on the top of release 1.4): the same limits as the top of release 1.0.
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                  # twice the top's own estimate of 13,000

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail; the tile has 1%

[routing]
top_layer = "Metal4"           # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.615              # 104 MHz at the slow corner
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 19.23              # 52 MHz, divided from clk
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.3]

# port budgets by interface
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_phase"
modes = ["func"]
output_ns = [0.0, 7.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "trig_*"
modes = ["func"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained throughput: one sample period of all 64 elements every 8 cycles
[[goal]]
figure = "bench_cycles_per_sample_period"
max = 8.0

# outline: the die that 52% utilization gives for the frozen RTL's cells, memories and tiles
# (about 5.998 mm2 placed, a core of 11.535 mm2, 2:1), rounded up to the site grid
[[goal]]
figure = "die_area_um2"
max = 11860000
