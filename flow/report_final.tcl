source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set report $::env(REPORTS_DIR)/6_final_summary.rpt
report_design_area > $report
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report

# each corner on its own, since the worst of both hides which one binds
foreach corner $::env(CORNERS) {
  report_check_types -corner $corner -max_delay -min_delay -recovery -removal -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -digits 3 >> $report
report_clock_skew -hold -digits 3 >> $report
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 3 >> $report
