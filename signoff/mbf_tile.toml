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
