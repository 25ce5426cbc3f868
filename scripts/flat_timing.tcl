source [file join [file dirname [info script]] timing_load.tcl]

# setup and hold, worst and total
puts "CHECK setup"
report_worst_slack -max -digits 3
report_tns -max -digits 3
puts "CHECK hold"
report_worst_slack -min -digits 3
report_tns -min -digits 3

# paths that cross into or out of the blocks, which neither level times alone
set crossing {into {} out {}}
foreach {instance spef} $block_spefs {
  foreach pin [get_pins $instance/*] {
    dict lappend crossing [expr {[get_property $pin direction] == "input" ? "into" : "out"}] $pin
  }
}
dict for {side pins} $crossing {
  if {$pins == ""} {
    continue
  }
  foreach {delay kind} {max setup min hold} {
    set path [lindex [find_timing_paths -through $pins -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    if {$path == ""} {
      puts "CHECK across $side $kind none"
      continue
    }
    puts [format "CHECK across %s %s %.3f %s %s" $side $kind [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

puts "CHECK worst setup path"
report_checks -path_delay max -format end -group_path_count 5 -digits 3
puts "CHECK worst hold path"
report_checks -path_delay min -format end -group_path_count 5 -digits 3
puts "CHECK end"
