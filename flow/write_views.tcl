# one corner a session: with several loaded, every view takes the slow
# clock-to-output, which hides hold misses at the top
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# routed or only placed
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] != "NULL"} {
    set routed 1
    break
  }
}

# Parasitics of a routed layout as sign-off extracts them, with the kit's
# rules and cut resistances, and each corner's capacitance scale in the
# SPEF's unit. The SPEF is handed off beside the views.
set spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.spef
if {$routed && [info exists ::env(VIEW_SPEF_GIVEN)]} {
  # extracted beforehand (extract_spef.tcl)
  if {![file exists $spef]} {
    error "views: no $spef"
  }
} elseif {$routed} {
  foreach {layer ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $spef.raw

  set raw [open $spef.raw]
  set scaled [open $spef w]
  while {[gets $raw line] >= 0 && ![string match {\*C_UNIT *} $line]} {
    puts $scaled $line
  }
  if {$line ne "*C_UNIT 1 PF"} {
    error "views: $spef.raw gives the capacitance unit as '$line'"
  }
  puts $scaled "*C_UNIT [dict get {slow 1.12 typ 1 fast 0.88} $corner] PF"
  fcopy $raw $scaled
  close $raw
  close $scaled
  file delete $spef.raw
}

# the view's SDC has no driving cells, which would count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
if {$routed} {
  read_spef $spef
} else {
  # a placed layout, as for the early views
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# The abstract is the same at every corner. It comes with the typical view,
# which the layout's recipes write last, so that it is dated after all three.
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
