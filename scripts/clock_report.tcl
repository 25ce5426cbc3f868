source [file join [file dirname [info script]] timing_load.tcl]

# Sinks are the rising-edge registers of each clock. Clock gates and the
# divider drive clocks themselves, and macros and hardened blocks have their
# own trees, so their pins are reported apart.
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  set registers {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set drives_clock 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $out is_clock]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early == "" || $late == ""} {
      puts "CHECK clock $name no arrival at [get_full_name $pin]"
      continue
    }
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      lappend macros [list [expr {($early + $late) / 2}] $early $late [get_full_name $pin]]
    } else {
      lappend registers [list [expr {($early + $late) / 2}] $early $late [get_full_name $pin]]
    }
  }

  foreach {kind sinks} [list registers $registers macros $macros] {
    if {[llength $sinks] == 0} {
      puts "CHECK clock $name $kind 0"
      continue
    }
    set sorted [lsort -real -index 0 $sinks]
    set middles [lmap sink $sinks {lindex $sink 0}]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
    set latest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 2}]]
    puts [format "CHECK clock %s %s %d mean %.3f first %.3f last %.3f spread %.3f early %.3f late %.3f" \
      $name $kind [llength $sinks] $mean [lindex $sorted 0 0] [lindex $sorted end 0] \
      [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}] $earliest $latest]
    puts "CHECK clock $name $kind first at [lindex $sorted 0 3], last at [lindex $sorted end 3]"
  }
}

report_clock_latency -digits 3
report_clock_skew -digits 3
puts "CHECK end"
