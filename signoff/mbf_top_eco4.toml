include = "signoff/mbf_top_eco4.limits.toml"
# release 1.4's top with the mends of eco/eco4, over the low-power tile
design = "designs/mbf_top_eco4.json"
patience = 4

# the low-power tile's views and its own sign-off run
[vars]
tile = "build/flow/results/ihp-sg13g2/mbf_tile/lp"
tile_signoff = "build/signoff/mbf_tile_lp"
top = "build/flow/results/ihp-sg13g2/mbf_top/eco4"

[decks]
extra_rules = false

# the patched RTL, synthesized with the tile as a macro, is what the layout must equal
[files]
synth = "build/eco4/synth/mbf_top/synth.v"
def = "$top/6_final.def"
gds = "$top/6_final.gds"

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

# The top is laid out afresh from the patched RTL, because the mends reach the
# feeder, setup, compounding, register interface and clock and reset unit and
# move the clear of about 580 configuration flops to a new network. It keeps
# release 1.4's ports, pins, pin order and outline, and its cells are placed
# afresh.
[frozen]
start = "build/flow/results/ihp-sg13g2/mbf_top/eco3/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# release 1.4's targets: power on the bench's workload at the typical corner,
# against 55.30 mW for release 1.4, and timing as before
[[goal]]
figure = "power_mw"
max = 56.0

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.020

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.020

# the top's views (make views-eco4) against the ones that its layout has
# just built
[[rebuilt]]
committed = "views/mbf_top_eco4/mbf_top.lef"
built = "$top/mbf_top.lef"

[[rebuilt]]
committed = "views/mbf_top_eco4/mbf_top_*.lib"
built = "$top/mbf_top_*.lib"

[[rebuilt]]
committed = "views/mbf_top_eco4/mbf_top.*.sdc"
built = "$top/mbf_top.*.sdc"
