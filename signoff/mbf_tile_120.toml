include = "signoff/mbf_tile_120.limits.toml"
design = "designs/mbf_tile_120.json"

# the tile's flow variant g120, on the grade's own synthesis
[vars]
g120 = "build/flow/results/ihp-sg13g2/mbf_tile/g120"

[files]
synth = "build/g120/synth/mbf_tile/synth.v"
def = "$g120/6_final.def"
gds = "$g120/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mbf_tile_120.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbf_tile_120.shift.sdc"]

# The tile's port budgets are the 104 MHz grade's at the same share of the period: the feeder registers each beat
# beside the tile's pins, coefficients and enables come from up to 4 mm away, and each sum crosses to a register in
# the compounding channel.
[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.0, 1.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "clk_en"
modes = ["func"]
input_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "sum_*"
modes = ["func"]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.167]
output_ns = [0.0, 4.167]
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

# the bench runs the tile where it stands in the grade's top, so the top's memories need their models
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The outline, pins and pin order of release 1.4's tile, so that the grade's
# tile drops into the same floorplan. The macro name stays mbf_tile.
[frozen]
start = "build/flow/results/ihp-sg13g2/mbf_tile/lp/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# the grade's targets on the bench's workload at the typical corner: release
# 1.4's 9.47 mW scales to 10.93 mW at 120 MHz
[[goal]]
figure = "power_mw"
max = 11.3

[[goal]]
figure = "bench_cycles_per_sample_period"
max = 8.0

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# the committed views and hand-off SDC (make views-120) against the ones that
# the layout has just built
[[rebuilt]]
committed = "views/mbf_tile_120/mbf_tile.lef"
built = "$g120/mbf_tile.lef"

[[rebuilt]]
committed = "views/mbf_tile_120/mbf_tile_*.lib"
built = "$g120/mbf_tile_*.lib"

[[rebuilt]]
committed = "views/mbf_tile_120/mbf_tile.*.sdc"
built = "$g120/mbf_tile.*.sdc"
