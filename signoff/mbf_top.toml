include = "signoff/mbf_top.limits.toml"
design = "designs/mbf_top.json"
patience = 4

[files]
synth = "build/mbf_top/synth/synth.v"
def = "build/mbf_top/final/final.def"
gds = "build/mbf_top/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mbf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbf_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "mbf_tile"
lef = "build/mbf_tile/views/mbf_tile.lef"
gds = "build/mbf_tile/final/final.gds"
lib = { slow = "build/mbf_tile/views/mbf_tile_slow.lib", typical = "build/mbf_tile/views/mbf_tile_typ.lib", fast = "build/mbf_tile/views/mbf_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, two-stage release on the clock of each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls reset"
