read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# the nets that the ECO routed again, from its list of changes, coloured by
# network: core, register, divider, and the rest (repeaters, pins, clock leaf)
set ::nets {}
set changes [open $::env(ECO_CHANGES)]
while {[gets $changes line] >= 0} {
  lassign [split $line " "] kind name
  if {$kind == "rerouted"} {
    lappend ::nets $name
  }
}
close $changes

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $::nets {
    set group 3
    foreach {prefix number} {eco3_core 0 eco3_register 1 eco3_divider 2} {
      if {[string match $prefix* $name]} {
        set group $number
      }
    }
    select -type Net -name $name -highlight $group
  }
  save_image -width 800 $::env(IMAGE_FILE)
} false
