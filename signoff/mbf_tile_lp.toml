include = "signoff/mbf_tile_lp.limits.toml"
design = "designs/mbf_tile_lp.json"

# the tile's flow variant lp, on the low-power tile's own synthesis
[vars]
lp = "build/flow/results/ihp-sg13g2/mbf_tile/lp"

[files]
synth = "build/lp/synth/mbf_tile/synth.v"
def = "$lp/6_final.def"
gds = "$lp/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mbf_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbf_tile.shift.sdc"]

# The tile's port budgets are its own, derived from the top's floorplan as the specification's floorplan section
# gives: the feeder registers each beat beside the tile's pins, coefficients and enables come from up to 4 mm away,
# and each sum crosses to a register in the compounding channel.
[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.0, 1.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "clk_en"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "sum_*"
modes = ["func"]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "static"
from = ["rst_n"]
modes = ["func"]
reason = "the tile's reset is the top's synchronized core reset, released on clk at the top"

# the bench runs the tile where it stands in the top, so the top's memories need their models
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Release 1.0's outline, pins and pin order, so that the tile drops into the
# top of release 1.2. The macro name stays mbf_tile, so the top's netlist is
# unchanged.
[frozen]
start = "build/flow/results/ihp-sg13g2/mbf_tile/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# the targets of the low-power tile on the bench's workload at the typical
# corner and the signed-off period: 15% below release 1.0's 12.532 mW, in
# the die of release 1.0, at the same throughput
[[goal]]
figure = "power_mw"
max = 10.65

[[goal]]
figure = "die_area_um2"
max = 805358

[[goal]]
figure = "bench_cycles_per_sample_period"
max = 8.0

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# the committed views and hand-off SDC (make views-lp) against the ones that
# the layout has just built
[[rebuilt]]
committed = "views/mbf_tile_lp/mbf_tile.lef"
built = "$lp/mbf_tile.lef"

[[rebuilt]]
committed = "views/mbf_tile_lp/mbf_tile_*.lib"
built = "$lp/mbf_tile_*.lib"

[[rebuilt]]
committed = "views/mbf_tile_lp/mbf_tile.*.sdc"
built = "$lp/mbf_tile.*.sdc"
