# release 1.2's routed top read again from its DEF, so that the tile's master
# comes from the low-power tile's abstract and every cell, wire and fill of
# the top stays as it was
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_START_DEF)

set tiles [[ord::get_db_block] findInst u_tile0]
if {$tiles == "NULL" || [[$tiles getMaster] getName] ne "mbf_tile"} {
  utl::error FLW 970 "start: no tile u_tile0 of master mbf_tile in $::env(TOP_START_DEF)"
}
write_db $::env(RESULTS_DIR)/5_route.odb
