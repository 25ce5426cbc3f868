include = "signoff/mbf_top.limits.toml"
design = "designs/mbf_top.json"
patience = 4

# the tile's views; CI points this at its own placed tile with -D tile=...
[vars]
tile = "build/flow/results/ihp-sg13g2/mbf_tile/base"
# the tile's own whole sign-off run, which levels and the decks read
tile_signoff = "build/signoff/mbf_tile"

# the top holds over 10,000 cells, so the decks run as at a release, without
# the kit's extra rules, which take over an hour on one core at this size
[decks]
extra_rules = false

[files]
synth = "build/synth/mbf_top/synth.v"
def = "build/flow/results/ihp-sg13g2/mbf_top/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/mbf_top/base/6_final.gds"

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
lef = "$tile/mbf_tile.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$tile/mbf_tile_slow.lib", typical = "$tile/mbf_tile_typ.lib", fast = "$tile/mbf_tile_fast.lib" }
report = "$tile_signoff/report.json"

# scan ports are idle in func and given half a period there; clock and resets only need their driver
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
name = "*rst_n"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "sg13g2_buf_4"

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

# the committed views and hand-off SDC (make views) against the ones that the
# layout has just built
[[rebuilt]]
committed = "views/mbf_top/mbf_top.lef"
built = "build/flow/results/ihp-sg13g2/mbf_top/base/mbf_top.lef"

[[rebuilt]]
committed = "views/mbf_top/mbf_top_*.lib"
built = "build/flow/results/ihp-sg13g2/mbf_top/base/mbf_top_*.lib"

[[rebuilt]]
committed = "views/mbf_top/mbf_top.*.sdc"
built = "build/flow/results/ihp-sg13g2/mbf_top/base/mbf_top.*.sdc"
