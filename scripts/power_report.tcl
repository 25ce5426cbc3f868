source [file join [file dirname [info script]] timing_load.tcl]

if {![info exists ::env(CHECK_ACTIVITY)] || ![file readable $::env(CHECK_ACTIVITY)]} {
  puts "CHECK ERROR: CHECK_ACTIVITY is not set or cannot be read"
  exit 1
}

# Activity goes on the driver of each net the simulation saw. The simulator
# leaves out the cells' own pins, so read_saif alone finds only the ports.
set ::activity_nets 0
set ::activity_missing 0
proc set_net_activity {name density duty} {
  incr ::activity_nets
  set net [get_nets -quiet $name]
  if {$net == ""} {
    incr ::activity_missing
    return
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
  if {$drivers != ""} {
    set_power_activity -pins $drivers -density $density -duty $duty
  }
  set port [get_ports -quiet $name]
  if {$port != "" && [get_property $port direction] == "input"} {
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}
source $::env(CHECK_ACTIVITY)
puts "CHECK activity nets $::activity_nets missing $::activity_missing"

# where the activity of each driving pin comes from
set origins {}
foreach pin [get_pins -hierarchical -filter "direction == output && is_hierarchical == 0" *] {
  dict incr origins [lindex [get_property $pin activity] 2]
}
set simulated [dict get [dict merge {user 0} $origins] user]
puts "CHECK drivers $simulated of [tcl::mathop::+ {*}[dict values $origins]] $origins"

puts "CHECK power"
report_power -digits 5
puts "CHECK end"
