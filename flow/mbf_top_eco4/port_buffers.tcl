source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PORTS_START_ODB) 5_route.sdc
set_propagated_clock [all_clocks]

# the top's routing layers and supply connections, as in the reset stage
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
set block [ord::get_db_block]
set db [ord::get_db]

# Placement pulled the listed ports' buffers to their loads, so the port
# itself drove a long wire. The top's timing view reads its tables linearly in
# the input slew, which that wire's delay does not follow, and out_ready's
# setup arc lay outside the view check's tolerance. Each buffer goes to the
# free site nearest its pin and is sized for the wire that it now drives.
set ports $::env(PORT_BUFFER_PORTS)
set buffer_master [$db findMaster $::env(PORT_BUFFER_CELL)]
remove_fillers
global_route -start_incremental
set moved {}
set touched {}
set before {}
foreach name $ports {
  set port [$block findBTerm $name]
  if {$port == "NULL"} {
    utl::error FLW 971 "ports: no port $name"
  }
  set loads {}
  foreach iterm [[$port getNet] getITerms] {
    if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    utl::error FLW 972 "ports: $name does not drive one buffer alone"
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  lassign [$buffer getLocation] x y
  set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / 1000.0}]
  $buffer swapMaster $buffer_master
  $buffer setLocation [expr {[$box xMin] - 20000}] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend moved $buffer
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
  dict set before $buffer [list $name $box $distance]
}

# only the moved buffers are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
dict for {buffer state} $before {
  lassign $state name box distance
  lassign [$buffer getLocation] x y
  puts [format "ports: %s buffer %s as %s, %.0f um from its pin before and %.0f um after" $name [$buffer getName] \
    [[$buffer getMaster] getName] $distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / 1000.0}]]
}

# their nets are routed again, with the antenna margin of the other stages
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ports: [dict size $touched] nets to route again"
global_route -end_incremental
repair_antennas -iterations 5 -ratio_margin 10
detailed_route -output_drc $::env(REPORTS_DIR)/5_6_ports_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_6_ports_antennas.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_6_ports.odb
