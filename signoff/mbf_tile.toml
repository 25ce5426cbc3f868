include = "signoff/mbf_tile.limits.toml"
design = "designs/mbf_tile.json"

[files]
synth = "build/synth/mbf_tile/synth.v"
def = "build/flow/results/ihp-sg13g2/mbf_tile/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/mbf_tile/base/6_final.gds"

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

# the committed views and hand-off SDC (make views) against the ones that the
# layout has just built
[[rebuilt]]
committed = "views/mbf_tile/mbf_tile.lef"
built = "build/flow/results/ihp-sg13g2/mbf_tile/base/mbf_tile.lef"

[[rebuilt]]
committed = "views/mbf_tile/mbf_tile_*.lib"
built = "build/flow/results/ihp-sg13g2/mbf_tile/base/mbf_tile_*.lib"

[[rebuilt]]
committed = "views/mbf_tile/mbf_tile.*.sdc"
built = "build/flow/results/ihp-sg13g2/mbf_tile/base/mbf_tile.*.sdc"
