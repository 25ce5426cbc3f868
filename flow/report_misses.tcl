# Every endpoint under MISS_SLACK at the slow corner on a placed stage, with
# its worst path's startpoint and its logic levels, in the constraints of
# MISS_SDC, for the run records' tables of misses by class
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MISS_STAGE).odb $::env(MISS_STAGE).sdc

# after the tree the budgets count from it, as in the flow's repair
set built [expr {![string match 3_* $::env(MISS_STAGE)]}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(MISS_SDC)
if {$built} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set limit $::env(MISS_SLACK)
set table [open $::env(REPORTS_DIR)/$::env(MISS_STAGE)_misses.tsv w]
puts $table "slack\tlevels\tstartpoint\tendpoint"
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack] {
  set levels 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] == "output" && ![get_property $pin is_port]} {
      if {![string match sg13g2_buf* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr levels
      }
    }
  }
  puts $table [format "%.3f\t%d\t%s\t%s" [get_property $path slack] $levels \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $table
