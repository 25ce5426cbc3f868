# The flow's own repair runs at the limits, which left three gates of the
# first tile at 180 to 188 in the stricter check. This repair follows the
# timing repair of global routing and keeps every gate 10% below the limits.
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
