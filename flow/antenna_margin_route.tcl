# the same margin on the detailed routes, with the router run again after each round
set rounds 0
while {$rounds < 5 && [repair_antennas -ratio_margin 10]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_antenna_drc.rpt -verbose 1
  incr rounds
}
puts "antennas: $rounds rounds of repair after detailed routing"
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_margin.log
