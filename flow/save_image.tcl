read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(IMAGE_SOURCE).def
set ::routed [expr {$::env(IMAGE_SOURCE) != "3_place"}]

# cells coloured by unit, in the order of the highlight groups
set ::units [dict get {
  mbf_tile {u_regfile u_delay_state u_beam_sum u_ctrl g_port}
  mbf_top {u_setup u_regs u_compound u_out_queue u_feeder u_clock_reset}
} $::env(DESIGN_NAME)]

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$::routed} {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
  }
  set group 0
  foreach unit $::units {
    select -type Inst -name "$unit.*" -highlight $group
    incr group
  }
  save_image -width 800 $::env(IMAGE_FILE)
} false
