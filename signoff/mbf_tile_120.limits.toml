# Timisoara-MBF patch tile, 120 MHz speed grade (15 MS/s per element), on the outline of release 1.0.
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
period_ns = 8.333              # 120 MHz at the slow corner
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz, as in the 104 MHz grade
uncertainty_ns = [0.05, 0.3]

# outline: the tile of release 1.0, so that the grade drops into the same floorplan
[[goal]]
figure = "die_area_um2"
max = 806000
