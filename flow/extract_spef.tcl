# Parasitics of the final layout from its DEF, with the kit's rules and cut
# resistances, as sign-off extracts them. The router's own extraction of the
# same DEF gave 3.7% more wire capacitance on the first tile, so this step
# runs in OpenROAD, and the views and SDF read its SPEF.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(RESULTS_DIR)/6_final.def

foreach {layer ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set raw $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef.raw
write_spef $raw

# each corner's capacitance scale in the SPEF's unit
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  set input [open $raw]
  set output [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.spef w]
  while {[gets $input line] >= 0 && ![string match {\*C_UNIT *} $line]} {
    puts $output $line
  }
  if {$line ne "*C_UNIT 1 PF"} {
    error "extraction: $raw gives the capacitance unit as '$line'"
  }
  puts $output "*C_UNIT $scale PF"
  fcopy $input $output
  close $input
  close $output
}
file delete $raw
