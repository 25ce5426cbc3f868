# The read ports of the banks and the coefficient memory have clock gates of
# their own. Their data takes about 7.7 ns of the 8.333 ns period at the slow
# corner, so each of those gates takes its clock from a net of the tree that
# is MACRO_CLOCK_ADVANCE earlier than the leaf the tree builder gave it. A
# strong buffer beside that net drives the long wire to the gate, so that the
# tree's nets keep their load.
set block [ord::get_db_block]
set advance $::env(MACRO_CLOCK_ADVANCE)
set leaf_limit 8

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The tree builder uses buffers and inverters, so a net's polarity is the
# count of inverters above it. Only nets of the leaf's polarity are taken.
proc stage_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return X
  }
  if {[string match sg13g2_inv_* $master]} {
    return Y
  }
  return ""
}

proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [stage_output $inst]
    if {$output ne ""} {
      lappend sinks {*}[sinks_below [[$inst findITerm $output] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# the tree's root net and the count of inverters between it and the net
proc tree_root {net} {
  set inverters 0
  while {[set driver [driver_iterm $net]] != "NULL" && [stage_output [$driver getInst]] ne ""} {
    if {[stage_output [$driver getInst]] eq "Y"} {
      incr inverters
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  list [$net getName] [expr {$inverters % 2}]
}

proc arrival {inst pin} {
  get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the gates whose trees end only at memory clock pins
set memory_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set sinks [sinks_below [[$inst findITerm GCLK] getNet]]
  set memories 0
  foreach sink $sinks {
    if {[string match RM_IHPSG13_* [[[$sink getInst] getMaster] getName]]} {
      incr memories
    }
  }
  if {$memories > 0 && $memories == [llength $sinks]} {
    lappend memory_gates $inst
  }
  set masters {}
  foreach sink $sinks {
    dict incr masters [[[$sink getInst] getMaster] getName]
  }
  puts "post_cts: [$inst getName] drives $masters"
}
if {[llength $memory_gates] != 2} {
  utl::error FLW 990 "post_cts: [llength $memory_gates] memory clock gates found, 2 expected"
}

# the net of the same tree nearest to an instance whose driver's output
# arrives within a window of a target, the windows widening until one is found
proc nearest_net {inst leaf target limit} {
  set block [ord::get_db_block]
  set root [tree_root $leaf]
  lassign [center $inst] x y
  set best ""
  foreach window {0.1 0.2 0.3} {
    foreach net [$block getNets] {
      set driver [driver_iterm $net]
      if {$driver == "NULL" || $net == $leaf || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set stage [$driver getInst]
      set output [stage_output $stage]
      if {$output eq "" || [llength [$net getITerms]] > $limit} {
        continue
      }
      if {[tree_root $net] ne $root || abs([arrival $stage $output] - $target) > $window} {
        continue
      }
      lassign [center $stage] net_x net_y
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$best == "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best != ""} {
      return [list $best $best_distance]
    }
  }
  return ""
}

set count 0
foreach gate $memory_gates {
  set leaf [[$gate findITerm CLK] getNet]
  set target [expr {[arrival $gate CLK] - $advance}]
  set found [nearest_net $gate $leaf $target $leaf_limit]
  if {$found == ""} {
    utl::error FLW 991 "post_cts: no clock net $advance ns above the leaf of [$gate getName]"
  }
  lassign $found best best_distance
  set parent_driver [[driver_iterm $best] getInst]
  set drive [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "memory_clock_drive_$count"]
  set route [odb::dbNet_create $block "memory_clock_route_$count"]
  $route setSigType CLOCK
  [$drive findITerm A] connect $best
  [$drive findITerm X] connect $route
  $drive setLocation {*}[center $parent_driver]
  $drive setPlacementStatus PLACED
  set clock [$gate findITerm CLK]
  $clock disconnect
  $clock connect $route
  puts [format "post_cts: %s takes its clock from %s (%.3f ns, leaf at %.3f ns), %.0f um away" [$gate getName] \
    [$best getName] [arrival $parent_driver [stage_output $parent_driver]] [expr {$target + $advance}] \
    [expr {$best_distance / 1000.0}]]
  incr count
}
# The synchronized core state reaches the AXI ready outputs through its test
# bypass and an inverter, about 0.4 ns more than the ready registers' own
# paths, and the top's timing view has one arc for both. Its register takes
# its clock from a net of the same tree READY_CLOCK_ADVANCE earlier than its
# leaf, which brings both paths to those outputs within the view's tolerance
# of each other at rise and at fall.
set ready [$block findInst {u_clock_reset.u_core_ready.q$_DFF_P_}]
if {$ready == "NULL"} {
  utl::error FLW 992 "post_cts: no register of the synchronized core state"
}
set ready_advance $::env(READY_CLOCK_ADVANCE)
set before [arrival $ready CLK]
set found [nearest_net $ready [[$ready findITerm CLK] getNet] [expr {$before - $ready_advance}] $leaf_limit]
if {$found == ""} {
  utl::error FLW 993 "post_cts: no clock net $ready_advance ns above the leaf of [$ready getName]"
}
lassign $found net distance
set clock [$ready findITerm CLK]
$clock disconnect
$clock connect $net
set driver [[driver_iterm $net] getInst]
puts [format "post_cts: %s takes its clock from %s (%.3f ns, leaf at %.3f ns), %.0f um away" [$ready getName] \
  [$net getName] [arrival $driver [stage_output $driver]] $before [expr {$distance / 1000.0}]]

# The scan inputs' port buffers were placed by their loads, the tiles' pins
# about 0.9 mm north of the ports, which left each port on a long wire that
# the top's timing view models by its pin capacitance alone. Each buffer goes
# back beside its pin, and the wire to the tile lies behind it.
set moved 0
foreach port [$block getBTerms] {
  if {![string match {scan_in*} [$port getName]]} {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
      utl::error FLW 994 "post_cts: [$port getName] drives [$inst getName], not a port buffer"
    }
    lassign [center $inst] x y
    if {abs($x - [$box xMin]) + abs($y - [$box yMin]) > 100000} {
      $inst setLocation [$box xMin] [$box yMin]
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "post_cts: $moved scan input buffers moved beside their pins"

detailed_placement
check_placement

source [file join [file dirname [info script]] .. post_cts.tcl]
