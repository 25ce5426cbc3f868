source [file join [file dirname [info script]] timing_load.tcl]

set ports {rst_n reg_rst_n}
if {![info exists ::env(CHECK_RESET_OUTPUTS)] || $::env(CHECK_RESET_OUTPUTS) == ""} {
  puts "CHECK ERROR: CHECK_RESET_OUTPUTS is not set"
  exit 1
}
foreach port $ports {
  if {[get_ports -quiet $port] == ""} {
    puts "CHECK ERROR: no port $port"
    exit 1
  }
}

# The fall counts from the pin, whatever budget the mode gives the port
set_input_delay 0.0 -clock [get_clocks clk] [get_ports $ports]

# The clear arcs carry an assertion through the synchronizers. Their clock
# arcs would give the outputs the deasserting edge as a fall too, so they are
# cut and only the ports' falls reach the reset pins.
set sta_preset_clear_arcs_enabled 1
set stages {}
foreach cell [get_cells -quiet {u_clock_reset.u_*_reset.stage*}] {
  if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
    lappend stages $cell
  }
}
if {$stages == ""} {
  puts "CHECK ERROR: no reset synchronizer"
  exit 1
}
set_disable_timing -from CLK -to Q $stages

# Registers that clear their loads at a clock edge (the configuration's clear
# register) launch no fall either. The reset pins that they drive are counted
# apart, because they follow at an edge and not within the bound, unless a
# port's fall still reaches them, as through a test bypass.
set clears {}
if {[info exists ::env(CHECK_RESET_SYNC_CLEARS)]} {
  foreach pattern $::env(CHECK_RESET_SYNC_CLEARS) {
    foreach cell [get_cells -quiet $pattern] {
      if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
        lappend clears $cell
      }
    }
  }
}
set synchronous {}
foreach cell $clears {
  set_disable_timing -from CLK -to Q $cell
  foreach pin [get_fanout -from [get_pins [get_full_name $cell]/Q] -flat -trace_arcs all] {
    if {[regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} {
      dict set synchronous [get_full_name $pin] [get_full_name $cell]
    }
  }
}

# A clock gate's enable starts or stops its clock and launches no data, so
# the fall of the divider's enable is not followed into the register domain.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp*" *]
if {$gates == ""} {
  puts "CHECK ERROR: no clock gate"
  exit 1
}
set_disable_timing -from GATE -to GCLK $gates

# reset pins and their ties
set pins {}
set tied 0
foreach pattern {*/RESET_B */SET_B} {
  foreach pin [get_pins -quiet -hierarchical -filter "is_hierarchical == 0" $pattern] {
    set driver [get_fanin -to $pin -flat -pin_levels 1 -trace_arcs all -startpoints_only]
    set masters [lsort -unique [lmap source $driver {get_property [get_cells -of_objects $source] ref_name}]]
    if {[llength $masters] == 1 && [regexp {^sg13g2_tie(hi|lo)$} [lindex $masters 0]]} {
      incr tied
    } else {
      lappend pins $pin
    }
  }
}
puts "CHECK reset pins [expr {[llength $pins] + $tied}] tied $tied"

proc fall_arrival {pin} {
  set arrival [get_property $pin arrival_max_fall]
  if {$arrival == "" || abs($arrival) > 1e10} {
    return ""
  }
  return $arrival
}

# An unconstrained port still launches at 0, so each port is timed with the
# other's timing disabled, and once with both off for any other source.
set reached {}
foreach port [concat $ports none] {
  foreach other $ports {
    if {$other != $port} {
      set_disable_timing [get_ports $other]
    }
  }
  foreach pin $pins {
    set arrival [fall_arrival $pin]
    if {$arrival == ""} {
      continue
    }
    set name [get_full_name $pin]
    if {$port == "none"} {
      puts [format "CHECK reset other %.3f %s" $arrival $name]
    } else {
      puts [format "CHECK reset arrival %s %.3f %s" $port $arrival $name]
    }
    dict set reached $name 1
  }

  # synchronizers and block inputs on the way
  if {$port != "none"} {
    foreach stage $stages {
      if {[fall_arrival [get_pins [get_full_name $stage]/RESET_B]] != ""} {
        puts "CHECK reset synchronizer $port [get_full_name $stage]"
      }
    }
    # outputs, from this pin's fall alone, since clocked paths end there too
    foreach output [get_ports -quiet $::env(CHECK_RESET_OUTPUTS)] {
      set path [lindex [find_timing_paths -from [get_ports $port] -fall_to $output -path_delay max \
        -group_path_count 1] 0]
      set arrival [expr {$path == "" ? "none" : [format %.3f [get_property $path arrival]]}]
      puts "CHECK reset output $port [get_full_name $output] $arrival"
    }
    foreach block [get_cells -quiet -filter "is_hierarchical == 1" *] {
      set entry [get_pins -quiet [get_full_name $block]/$port]
      if {$entry != ""} {
        set arrival [fall_arrival $entry]
        puts "CHECK reset boundary $port [get_full_name $entry] [expr {$arrival == "" ? "none" : [format %.3f $arrival]}]"
      }
    }
  }
  foreach other $ports {
    if {$other != $port} {
      unset_disable_timing [get_ports $other]
    }
  }
}

foreach pin $pins {
  set name [get_full_name $pin]
  if {[dict exists $reached $name]} {
    continue
  }
  if {[dict exists $synchronous $name]} {
    puts "CHECK reset synchronous [dict get $synchronous $name] $name"
  } else {
    puts "CHECK reset untimed $name"
  }
}
puts "CHECK end"
