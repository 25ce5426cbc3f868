# Timisoara-MBF patch tile, low-power derivative of release 1.3: the same limits as the tile of release 1.0.
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # twice the tile's estimate of 17,000

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% per rail; the top has 2%

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.615              # 104 MHz at the slow corner
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.3]

# outline: the die that 52% utilization gives for the frozen RTL's cells
# (about 0.398 mm2 placed, a core of 0.766 mm2), rounded up to the site grid
[[goal]]
figure = "die_area_um2"
max = 806000
