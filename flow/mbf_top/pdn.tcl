add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and TopMetal1 straps, which carry the pins, with TopMetal2 left to the chip
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 3.00 -pitch 75.60 -offset 13.60 -spacing 10.00
add_pdn_connect -grid top -layers {Metal1 TopMetal1}

# the tiles' Metal5 straps meet TopMetal1 where they cross
define_pdn_grid -name tiles -macro -cells mbf_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}

# the SRAMs' supplies run up Metal4, and Metal5 straps across them reach
# TopMetal1. The offset keeps every supply strap whole on VDD! or on
# VDDARRAY!, never over the 6 um gap between them, in both orientations
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} \
  -grid_over_boundary -starts_with GROUND
add_pdn_stripe -grid srams -layer Metal5 -width 3.00 -pitch 30.24 -offset 2.52 -spacing 7.56
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
