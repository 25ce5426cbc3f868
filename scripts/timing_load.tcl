foreach name {CHECK_TOP CHECK_LEFS CHECK_LIBS CHECK_NETLISTS CHECK_SPEF CHECK_SDC CHECK_CORNER CHECK_MODE} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "CHECK ERROR: $name is not set"
    exit 1
  }
}
set block_spefs [expr {[info exists ::env(CHECK_BLOCK_SPEF)] ? $::env(CHECK_BLOCK_SPEF) : ""}]

foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_NETLISTS) $::env(CHECK_SPEF) \
                $::env(CHECK_SDC)] {
  if {![file readable $file]} {
    puts "CHECK ERROR: cannot read $file"
    exit 1
  }
}

# design
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
# a block's parasitics go in by -path, which needs the hierarchy kept
if {$block_spefs == ""} {
  link_design $::env(CHECK_TOP)
} else {
  link_design -hier $::env(CHECK_TOP)
}

# parasitics, the top's own and each block instance's from its level
read_spef $::env(CHECK_SPEF)
foreach {instance spef} $block_spefs {
  if {![file readable $spef]} {
    puts "CHECK ERROR: cannot read $spef"
    exit 1
  }
  read_spef -path $instance $spef
}

# The SDC's port budgets follow the built tree, which its helper only does once
# it is told so.
set ::clock_tree_built 1
puts "CHECK sdc"
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
puts "CHECK sdc read"

puts "CHECK loaded $::env(CHECK_TOP) mode $::env(CHECK_MODE) corner $::env(CHECK_CORNER)"

# drivers without parasitics count only where their net has a load, since the
# banks' port B read pins drive nothing
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name == "" || [string match "Found *" $name]} {
    continue
  }
  incr unannotated
  set pin [get_pins -quiet $name]
  if {$pin == ""} {
    lappend loaded $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net != "" && ([get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"] != ""
                     || [get_ports -quiet -of_objects $net -filter "direction == output"] != "")} {
    lappend loaded $name
  }
}
puts "CHECK unannotated $unannotated loaded [llength $loaded] [lrange $loaded 0 4]"
