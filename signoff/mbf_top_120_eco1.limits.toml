# Timisoara-MBF top level, 120 MHz speed grade, after an ECO on the routed top of release 1.5: the same limits as the grade's top.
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
period_ns = 8.333              # 120 MHz at the slow corner
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 16.667             # 60 MHz, divided from clk
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz, as in the 104 MHz grade
uncertainty_ns = [0.05, 0.3]

# port budgets by interface: the same share of the period as in the 104 MHz grade (4.3, 4.8, 7.7 and 3.4 ns)
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.727]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 4.160]
output_ns = [0.0, 4.160]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 6.673]
output_ns = [0.0, 6.673]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_phase"
modes = ["func"]
output_ns = [0.0, 6.673]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "trig_*"
modes = ["func"]
input_ns = [0.0, 2.947]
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

# outline: the top of release 1.0, so that the grade drops into the same floorplan
# (4862.4 x 2434.3 um, 2:1), as its goal there
[[goal]]
figure = "die_area_um2"
max = 11860000
