source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_db $::env(RESULTS_DIR)/5_4_eco.odb

proc extract_routed {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  write_spef $spef
  read_spef $spef
}

proc report_slack {label} {
  puts [format "eco: %s setup %.3f (tns %.3f) hold %.3f (tns %.3f)" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

extract_routed
report_slack before
# The stage acts on any end under its hold margin and repairs to that margin.
# The margin covers the spread between this extraction and sign-off's at the
# macro pins, on top of the hold that the level must keep there.
set hold_margin $::env(ECO_HOLD_MARGIN)
if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= $hold_margin} {
  puts "eco: nothing to mend"
} else {
  # where every cell stood, to find the nets that the repair touches
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  repair_timing -setup -hold -hold_margin $hold_margin -repair_tns 100 -verbose
  detailed_placement
  check_placement

  # new, moved and resized cells lose the wires on their nets, which are routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] == [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  extract_routed
  report_slack after
}
write_db $eco_db
