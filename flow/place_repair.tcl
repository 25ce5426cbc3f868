# setup repair on the placed design, before the clock tree, which hold
# repair waits for
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
