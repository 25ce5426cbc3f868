source [file join [file dirname [info script]] timing_load.tcl]

if {![info exists ::env(CHECK_CONDITIONS)] || $::env(CHECK_CONDITIONS) == ""} {
  puts "CHECK ERROR: CHECK_CONDITIONS is not set"
  exit 1
}

# the views leave clock uncertainty to the top
set_clock_uncertainty 0 [all_clocks]

# clocks
set clock_ports {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated] || [get_property $clock is_virtual]} {
    continue
  }
  foreach source [get_property $clock sources] {
    puts "CHECK clock [get_full_name $source] [get_name $clock] [get_property $clock period]"
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[lsearch -exact $clock_ports [get_full_name $port]] < 0} {
    lappend data_inputs $port
  }
}
set outputs [get_ports -filter "direction == output"]
set launch_pins [all_registers -clock_pins]

# Each condition is CLOCK/DATA/LOAD: the slew at the clock ports and at the
# other inputs, and the load on every output, in ns and pF.
proc apply_condition {condition} {
  lassign [split $condition /] clock_slew data_slew load
  set_input_transition $clock_slew [get_ports $::clock_ports]
  set_input_transition $data_slew $::data_inputs
  set_load $load $::outputs
}

# the worst path from the port to a register, leaving out paths that end at
# an output
proc worst_path {port edge delay} {
  foreach path [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 8 \
                  -endpoint_path_count 1 -sort_by_slack] {
    if {![get_property [get_property $path endpoint] is_port]} {
      return $path
    }
  }
  return ""
}

# Setup and hold at the port, from the required time there and the capture
# edge. The points of a path count from its launch edge, and its required
# time and capture edge from the first launch edge.
proc port_check {port edge kind} {
  set path [worst_path $port $edge [expr {$kind == "setup" ? "max" : "min"}]]
  if {$path == ""} {
    return none
  }
  set points [get_property $path points]
  set data_delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set required [expr {[get_property $path required] - $data_delay}]
  set capture [sta::time_sta_ui [$path target_clk_time]]
  return [format %.5f [expr {$kind == "setup" ? $capture - $required : $required - $capture}]]
}

# An input that the constraints time on one side only, such as a reset with
# only its early side, gets the other side against the same clock, because
# the views have both.
foreach port $data_inputs {
  foreach {delay open} {max min min max} {
    set timed [expr {[worst_path $port rise $delay] != "" || [worst_path $port fall $delay] != ""}]
    if {$timed} {
      continue
    }
    foreach edge {rise fall} {
      set path [worst_path $port $edge $open]
      if {$path != ""} {
        set clock [get_property $path startpoint_clock]
        puts "CHECK added $delay input delay on [get_full_name $port] against [get_name $clock]"
        set_input_delay 0 -$delay -add_delay -clock $clock $port
        break
      }
    }
  }
}

# setup and hold at the inputs
foreach condition $::env(CHECK_CONDITIONS) {
  apply_condition $condition
  foreach port $clock_ports {
    puts [format "CHECK clock_slew %s %s %.5f %.5f" $condition $port \
      [get_property [get_ports $port] slew_max_rise] [get_property [get_ports $port] slew_min_rise]]
  }
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {kind side} {setup max hold min} {
        puts [format "CHECK input %s %s %s %s %s %.5f" $condition $name $edge $kind \
          [port_check $port $edge $kind] [get_property $port slew_${side}_${edge}]]
      }
    }
  }
}

# Clock to output on the worst path from a register, which leaves out paths
# from the inputs. The views' delays are not derated, while their checks are,
# because the top derates the delays but not the checks.
unset_timing_derate
foreach condition $::env(CHECK_CONDITIONS) {
  apply_condition $condition
  foreach port $outputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {kind delay} {late max early min} {
        set path [lindex [find_timing_paths -from $launch_pins -${edge}_to $port -path_delay $delay] 0]
        set arrival none
        if {$path != ""} {
          set arrival [format %.5f [get_property [lindex [get_property $path points] end] arrival]]
        }
        set load [expr {([sta::port_ext_pin_cap $port $delay] + [sta::port_ext_wire_cap $port $delay]) * 1e12}]
        puts [format "CHECK output %s %s %s %s %s %.5f" $condition $name $edge $kind $arrival $load]
      }
    }
  }
}
puts "CHECK end"
