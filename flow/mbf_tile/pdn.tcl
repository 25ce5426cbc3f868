add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails, joined to horizontal Metal5 straps that carry the pins for the top.
# Metal5 runs along the rails in this kit, so thin Metal4 stripes tie the two
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width 1.20 -pitch 60.48 -offset 15.36 -spacing 10.08
add_pdn_stripe -grid tile -layer Metal5 -width 3.00 -pitch 45.36 -offset 11.34 -spacing 7.56 \
  -extend_to_boundary
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
