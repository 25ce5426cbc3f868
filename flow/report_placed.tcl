source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_placed.rpt

# summary
report_design_area > $report
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# worst endpoints at the slow corner with the cells between start and end,
# buffers left out of the logic levels. The second table leaves out the
# paths from ports, among them scan_en, which sign-off holds at 0 in func
proc path_table {file paths count} {
  set table [open $file w]
  puts $table [format "%-8s %-6s %-6s %-60s %s" slack levels cells startpoint endpoint]
  foreach path $paths {
    if {$count == 0} {
      break
    }
    set outputs {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] == "output" && ![get_property $pin is_port]} {
        lappend outputs $pin
      }
    }
    if {![get_property [get_property $path startpoint] is_port]} {
      set outputs [lrange $outputs 1 end]
    }
    set levels 0
    foreach pin $outputs {
      if {![string match sg13g2_buf* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr levels
      }
    }
    puts $table [format "%-8.3f %-6d %-6d %-60s %s" [get_property $path slack] $levels [llength $outputs] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    incr count -1
  }
  close $table
}

path_table $::env(REPORTS_DIR)/3_placed_paths.txt [find_timing_paths -path_delay max -corner slow \
  -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] 30
set internal {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 \
  -sort_by_slack] {
  if {![get_property [get_property $path startpoint] is_port]} {
    lappend internal $path
  }
}
path_table $::env(REPORTS_DIR)/3_placed_paths_internal.txt $internal 30

report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 >> $report

write_def $::env(RESULTS_DIR)/3_place.def

# congestion at this stage, from a global route that is not kept
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/3_placed_congestion.rpt
