read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# the cells that the ECO added, from its list of changes
set ::added {}
set changes [open $::env(ECO_CHANGES)]
while {[gets $changes line] >= 0} {
  set words [split $line " "]
  if {[lindex $words 0] == "added"} {
    lappend ::added [lindex $words 1]
  }
}
close $changes

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $::added {
    select -type Inst -name $name -highlight 0
  }
  save_image -width 800 $::env(IMAGE_FILE)
} false
