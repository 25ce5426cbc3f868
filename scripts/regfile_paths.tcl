source [file join [file dirname [info script]] timing_load.tcl]

# read ports: history registers through the pair select to the port registers,
# and the port registers into the interpolators
set history [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" {u_regfile.g_element*.history*}]
set ports [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" {u_regfile.pair_newer* u_regfile.pair_older*}]
set interpolators [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" {g_port*.u_interp.value*}]
puts "CHECK registers history [llength $history] ports [llength $ports] interpolators [llength $interpolators]"

# data pins only, since the scan pins close the chain between the same registers
set port_pins [get_pins -of_objects $ports -filter "name == D"]
set interpolator_pins [get_pins -of_objects $interpolators -filter "name == D"]

foreach {name from to} [list read $history $port_pins interpolate $ports $interpolator_pins] {
  foreach {delay kind} {max setup min hold} {
    set paths [find_timing_paths -from $from -to $to -path_delay $delay -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "CHECK $name $kind none"
      continue
    }
    set path [lindex $paths 0]
    puts [format "CHECK %s %s %.3f %s %s" $name $kind [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

report_checks -from $history -to $port_pins -path_delay max -digits 3 -fields {fanout cap slew}
puts "CHECK end"
