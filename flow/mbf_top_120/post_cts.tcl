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

set count 0
foreach gate $memory_gates {
  set leaf [[$gate findITerm CLK] getNet]
  set root [tree_root $leaf]
  set target [expr {[arrival $gate CLK] - $advance}]
  lassign [center $gate] x y
  set best ""
  foreach window {0.1 0.2 0.3} {
    foreach net [$block getNets] {
      set driver [driver_iterm $net]
      if {$driver == "NULL" || $net == $leaf || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$driver getInst]
      set output [stage_output $inst]
      if {$output eq "" || [llength [$net getITerms]] > $leaf_limit} {
        continue
      }
      if {[tree_root $net] ne $root || abs([arrival $inst $output] - $target) > $window} {
        continue
      }
      lassign [center $inst] net_x net_y
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$best == "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best != ""} {
      break
    }
  }
  if {$best == ""} {
    utl::error FLW 991 "post_cts: no clock net $advance ns above the leaf of [$gate getName]"
  }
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
# bypass, one mux more than the ready registers' own paths, and the top's
# timing view has one arc for both. Its register takes its clock from the
# first net of the same polarity above its leaf, which brings its paths to
# those outputs within the view's tolerance of the ready registers'.
set ready [$block findInst {u_clock_reset.u_core_ready.q$_DFF_P_}]
if {$ready == "NULL"} {
  utl::error FLW 992 "post_cts: no register of the synchronized core state"
}
set net [[$ready findITerm CLK] getNet]
set inverters 0
while {1} {
  set driver [driver_iterm $net]
  if {$driver == "NULL" || [stage_output [$driver getInst]] eq ""} {
    utl::error FLW 993 "post_cts: no clock net above the leaf of [$ready getName]"
  }
  if {[stage_output [$driver getInst]] eq "Y"} {
    incr inverters
  }
  set net [[[$driver getInst] findITerm A] getNet]
  if {$inverters % 2 == 0} {
    break
  }
}
set before [arrival $ready CLK]
set clock [$ready findITerm CLK]
$clock disconnect
$clock connect $net
puts [format "post_cts: %s takes its clock from %s (leaf at %.3f ns)" [$ready getName] [$net getName] $before]

detailed_placement
check_placement

source [file join [file dirname [info script]] .. post_cts.tcl]
