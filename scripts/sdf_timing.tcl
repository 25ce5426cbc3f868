foreach name {CHECK_TOP CHECK_LIBS CHECK_NETLISTS CHECK_SDF CHECK_SDC CHECK_CORNER CHECK_MODE} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "CHECK ERROR: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_NETLISTS) $::env(CHECK_SDF) $::env(CHECK_SDC)] {
  if {![file readable $file]} {
    puts "CHECK ERROR: cannot read $file"
    exit 1
  }
}

# the final netlist on Liberty alone, as the chip's timer takes a block
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

puts "CHECK sdc"
read_sdc $::env(CHECK_SDC)
puts "CHECK sdc read"

# delays and checks from the SDF alone, without parasitics
puts "CHECK sdf $::env(CHECK_SDF)"
read_sdf $::env(CHECK_SDF)
puts "CHECK sdf read"

puts "CHECK loaded $::env(CHECK_TOP) mode $::env(CHECK_MODE) corner $::env(CHECK_CORNER)"

# every arc and check, with the first ones that the SDF leaves open
puts "CHECK annotated delay"
report_annotated_delay -cell -net -from_in_ports -to_out_ports -report_unannotated -max_lines 20
puts "CHECK annotated check"
report_annotated_check -report_unannotated -max_lines 20
puts "CHECK annotated end"

puts "CHECK setup"
report_worst_slack -max -digits 4
puts "CHECK hold"
report_worst_slack -min -digits 4
puts "CHECK end"
