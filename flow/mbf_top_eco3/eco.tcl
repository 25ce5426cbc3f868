source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set_propagated_clock [all_clocks]
# The flow's constraints leave test_mode free, which times a path from a
# synchronizer through its domain's network into the test arm of another
# bypass. No mode has that path, and the functional mode is what the ECO
# repairs; the shift mode is judged at sign-off.
set_case_analysis 0 [get_ports test_mode]

# the top's routing layers and supply connections, which a database read from
# DEF does not carry
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
set block [ord::get_db_block]
set db [ord::get_db]

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master == "NULL"} {
    utl::error FLW 980 "eco: no master $name"
  }
  return $master
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst == "NULL"} {
    utl::error FLW 981 "eco: no instance $name"
  }
  return $inst
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [inst_center [$iterm getInst]]
  }
  list $x $y
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] != "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  lsort $pins
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation]
}

proc cell_states {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  return $cells
}

proc net_states {} {
  set nets {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

proc report_slack {label} {
  puts [format "eco: %s setup %.3f (tns %.3f) hold %.3f (tns %.3f)" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

set start_cells [cell_states]
set start_nets [net_states]
remove_fillers
global_route -start_incremental

# The old networks: the resizer's buffers, and its inverter pairs, between each
# reset pin and its synchronizers, and between each synchronizer and the reset
# pins of its domain. Inverters that synthesis placed are logic and end the walk.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]} {
    return 1
  }
  expr {[string match sg13g2_inv_* $master] && [regexp {^(rebuffer|load_slew|fanout|split|hold|wire)} [$inst getName]]}
}

proc walk_network {net} {
  set repeaters {}
  set nets {}
  set sinks {}
  set diodes {}
  set depth 0
  set work [list $net 0 0]
  while {[llength $work] > 0} {
    set work [lassign $work current parity level]
    lappend nets $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] == "CORE_ANTENNACELL"} {
        lappend diodes $inst
        continue
      }
      if {[is_repeater $inst]} {
        set inverting [string match sg13g2_inv_* [[$inst getMaster] getName]]
        lappend repeaters $inst
        set output [[$inst getMaster] findMTerm [expr {$inverting ? "Y" : "X"}]]
        lappend work [[$inst getITerm $output] getNet] [expr {$parity ^ $inverting}] [expr {$level + 1}]
        continue
      }
      if {$parity} {
        utl::error FLW 982 "eco: [$inst getName] takes [$net getName] inverted through repeaters"
      }
      lappend sinks $iterm
      set depth [expr {max($depth, $level)}]
    }
  }
  dict create repeaters $repeaters nets $nets sinks $sinks diodes $diodes depth $depth
}

proc network_length {network} {
  set length 0
  foreach net [dict get $network nets] {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      incr length [$wire getLength]
    }
  }
  expr {$length / 1000.0}
}

# Each network loses its repeaters and its own nets, and every sink is left on
# the root net until the new tree takes it. A diode beside a tile's input stays
# with that input, and the other diodes go, since the antenna repair places
# what the new wires need.
set kept_diodes {}
proc clear_network {root network} {
  foreach diode [dict get $network diodes] {
    set tile_pin ""
    foreach iterm [[[$diode findITerm A] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] == "mbf_tile"} {
        set tile_pin $iterm
      }
    }
    [$diode findITerm A] disconnect
    if {$tile_pin != ""} {
      lappend ::kept_diodes $diode $tile_pin
    } else {
      odb::dbInst_destroy $diode
    }
  }
  foreach iterm [dict get $network sinks] {
    $iterm disconnect
  }
  foreach inst [dict get $network repeaters] {
    odb::dbInst_destroy $inst
  }
  foreach net [dict get $network nets] {
    if {$net != $root && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach iterm [dict get $network sinks] {
    $iterm connect $root
  }
}

# the networks, by the net at their root
set ports {rst_n reg_rst_n}
set domains {core divider register}
# the clear register of the configuration, where the design has one, gets a tree too
if {[$block findInst u_clock_reset.u_config_reset.u_bypass.u_mux] != "NULL"} {
  lappend domains config
}
set roots {}
foreach port $ports {
  dict set roots $port [[$block findBTerm $port] getNet]
}
foreach domain $domains {
  dict set roots $domain [[[find_inst u_clock_reset.u_${domain}_reset.u_bypass.u_mux] findITerm X] getNet]
}
set root_nets {}
dict for {name root} $roots {
  lappend root_nets [$root getName]
}
set networks {}
dict for {name root} $roots {
  set network [walk_network $root]
  dict set networks $name $network
  puts [format "eco: %s network of %d repeaters, at most %d deep, and %d sinks, %.0f um of wire" $name \
    [llength [dict get $network repeaters]] [dict get $network depth] [llength [dict get $network sinks]] \
    [network_length $network]]
}
set removed_repeaters 0
dict for {name network} $networks {
  incr removed_repeaters [llength [dict get $network repeaters]]
  clear_network [dict get $roots $name] $network
}
puts "eco: $removed_repeaters repeaters removed"

# Each reset pin feeds one input buffer beside it, which drives the
# synchronizers' clear, and a second buffer for the test arm of the bypasses.
# The test arm alone takes the delay that the shift mode's removal checks ask
# for, so the functional assertion does not pass it.
foreach port $ports {
  set root [dict get $roots $port]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMin] - 3780}]
  set input [odb::dbInst_create $block [find_master sg13g2_buf_8] eco3_${port}_input_buf]
  set input_net [odb::dbNet_create $block eco3_${port}_input]
  set bypass [odb::dbInst_create $block [find_master sg13g2_buf_2] eco3_${port}_bypass_buf]
  set bypass_net [odb::dbNet_create $block eco3_${port}_bypass]
  foreach net [list $input_net $bypass_net] {
    $net setSigType SIGNAL
    lappend root_nets [$net getName]
  }
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  [$input findITerm A] connect $root
  [$input findITerm X] connect $input_net
  [$bypass findITerm A] connect $input_net
  [$bypass findITerm X] connect $bypass_net
  foreach iterm $loads {
    set arm [expr {[string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]
                   && [[$iterm getMTerm] getName] == "A1" ? $bypass_net : $input_net}]
    $iterm disconnect
    $iterm connect $arm
  }
  foreach inst [list $input $bypass] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# The core and divider synchronizers move beside their pins on the north edge,
# with their tie cells and test bypass. Their flops share a new leaf there,
# driven over the long wire from a strong buffer beside a net of their old
# tree, so that the nets of that tree keep their load. The register
# synchronizer stays with the register domain, which lies far from any
# reg_clk net near the pins.
set leaf_limit 8
proc tree_root {net} {
  set depth 0
  while {[set driver [driver_iterm $net]] != "NULL"
         && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    incr depth
  }
  list [$net getName] $depth
}

# The new leaf is early enough for the shift mode's removal checks of the
# synchronizers, whose clear the pins drive directly there, and late enough
# for its skew limit at port registers: its parent is chosen 0.7 ns (slow
# corner) above the old leaf's input, which with the long wire to the pins
# clocks the flops about 0.3 ns earlier than before. At 0.9 ns they were
# 1.31 ns before the mean of the shift mode's port registers, over its 1.2.
set leaf_advance 0.7
proc clock_arrival {inst pin} {
  get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}

proc early_parent {leaf x y} {
  set root [lindex [tree_root $leaf] 0]
  set target [expr {[clock_arrival [[driver_iterm $leaf] getInst] A] - $::leaf_advance}]
  foreach window {0.15 0.3} {
    set best ""
    foreach net [$::block getNets] {
      if {![string match clknet_* [$net getName]] || [load_count $net] >= $::leaf_limit} {
        continue
      }
      if {[lindex [tree_root $net] 0] != $root} {
        continue
      }
      set driver [[driver_iterm $net] getInst]
      if {abs([clock_arrival $driver X] - $target) > $window} {
        continue
      }
      lassign [inst_center $driver] net_x net_y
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
  list "" 0
}

set row_height 3780
set moved_stages {}
set clock_net ""
foreach {domain port} {core rst_n divider reg_rst_n} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMin] - 6 * $row_height}]
  set group {}
  foreach inst [$block getInsts] {
    if {[string match "u_clock_reset.u_${domain}_reset.*" [$inst getName]]} {
      lappend group $inst
    }
  }
  if {$clock_net == ""} {
    set stage2 [find_inst "u_clock_reset.u_${domain}_reset.stage2\$_DFF_PN0_"]
    set leaf [[$stage2 findITerm CLK] getNet]
    set leaf_buffer [[driver_iterm $leaf] getInst]
    lassign [early_parent $leaf $x $y] parent distance
    if {$parent == ""} {
      utl::error FLW 983 "eco: no clock net with room above the leaf of the $domain synchronizer"
    }
    set drive [odb::dbInst_create $block [find_master sg13g2_buf_16] eco3_sync_clkdrv]
    set route [odb::dbNet_create $block eco3_sync_clkroute]
    $route setSigType CLOCK
    [$drive findITerm A] connect $parent
    [$drive findITerm X] connect $route
    $drive setLocation {*}[inst_center [[driver_iterm $parent] getInst]]
    $drive setPlacementStatus PLACED
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] eco3_sync_clkbuf]
    set clock_net [odb::dbNet_create $block eco3_sync_clknet]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $route
    [$buffer findITerm X] connect $clock_net
    $buffer setLocation $x [expr {$y - 2 * $row_height}]
    $buffer setPlacementStatus PLACED
    puts [format "eco: synchronizers' leaf beside %s on %s (clock at %.3f ns), %.1f um from the pin" $port \
      [$parent getName] [clock_arrival [[driver_iterm $parent] getInst] X] [expr {$distance / 1000.0}]]
  }
  puts "eco: $domain synchronizer ([llength $group] cells) beside $port"
  foreach inst $group {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[[$inst getMaster] isSequential]} {
      set clock [$inst findITerm CLK]
      $clock disconnect
      $clock connect $clock_net
      lappend moved_stages $domain [$inst findITerm Q]
    }
  }
}

# the buffers that followed the moved stages to their old place go too
foreach {domain q} $moved_stages {
  set root [$q getNet]
  set network [walk_network $root]
  clear_network $root $network
  puts "eco: [llength [dict get $network repeaters]] repeaters removed behind [[$q getInst] getName]"
}

# A tree for each synchronizer's domain, built from the leaves up. The sinks are
# split in halves across their longer side until each part has at most eight,
# the kit's fanout limit, and each part gets a buffer at its middle. The
# buffers are split the same way into parts of at most four, which keeps the
# wires of the upper levels short, until one part is left for the root buffer
# beside the synchronizer. Every reset pin then sits below the same number of
# buffers. Logic that reads a reset as data stays on the root net, so that its
# paths do not pass the tree.
proc split_points {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_points [lrange $sorted $half end] $limit]
}

# Macros and tiles are kept clear: a buffer whose middle falls on one goes to
# the nearest point beside it.
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 2000}] \
      [expr {[$box xMax] + 2000}] [expr {[$box yMax] + 2000}]]
  }
}
proc clear_of_blocks {x y} {
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set choices [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $choices] 0] - x y
    }
  }
  list $x $y
}

# a part's buffer is sized by the span that its wires cover
proc buffer_master {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {$span < 150000} {
    return sg13g2_buf_4
  } elseif {$span < 600000} {
    return sg13g2_buf_8
  }
  return sg13g2_buf_16
}

set tree_cells {}
set tree_nets {}
proc build_tree {domain root} {
  set driver [driver_iterm $root]
  set points {}
  foreach iterm [$root getITerms] {
    if {$iterm != $driver && [$iterm isInputSignal]
        && ([[$iterm getMTerm] getName] == "RESET_B" || [[[$iterm getInst] getMaster] getName] == "mbf_tile")} {
      lappend points [list $iterm {*}[iterm_xy $iterm]]
    }
  }
  lassign [inst_center [$driver getInst]] root_x root_y
  set level 0
  set count 0
  set limit $::leaf_limit
  while {1} {
    set parts [split_points $points $limit]
    set upper {}
    foreach part $parts {
      set x 0
      set y 0
      foreach point $part {
        incr x [lindex $point 1]
        incr y [lindex $point 2]
      }
      set x [expr {$x / [llength $part]}]
      set y [expr {$y / [llength $part]}]
      if {[llength $parts] == 1} {
        set x $root_x
        set y $root_y
      }
      lassign [clear_of_blocks $x $y] x y
      set name eco3_${domain}_reset_$count
      incr count
      set buffer [odb::dbInst_create $::block [find_master [buffer_master $part]] ${name}_buf]
      set net [odb::dbNet_create $::block ${name}_net]
      $net setSigType SIGNAL
      [$buffer findITerm X] connect $net
      foreach point $part {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $root
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend ::tree_cells $buffer
      lappend ::tree_nets [$net getName]
      if {$level == 0} {
        dict lappend ::leaf_nets $domain [$net getName]
      }
      lappend upper [list [$buffer findITerm A] $x $y]
    }
    puts "eco: $domain level $level, [llength $parts] buffers"
    incr level
    if {[llength $parts] == 1} {
      break
    }
    set points $upper
    set limit 4
  }
  dict set ::tree_levels $domain $level
}
set tree_levels {}
set leaf_nets {}
foreach domain $domains {
  build_tree $domain [dict get $roots $domain]
}

# diodes beside the tiles' inputs join the nets that now drive those inputs
foreach {diode tile_pin} $kept_diodes {
  [$diode findITerm A] connect [$tile_pin getNet]
}

# only the cells that the ECO added or moved are legalized
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]
        && [dict get $::start_cells $name] == [cell_state $inst]
        && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalize

# Every net whose pins changed, or whose cells moved or changed, loses its
# wires and is routed again. Diodes follow the repair after global routing, and
# the detailed routes are checked at the same margin of 10%.
set rerouted {}
proc route_changes {cells nets stem} {
  set touched {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] != [net_pins $net]} {
      dict set touched $name $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] != [cell_state $inst]} {
        dict set touched $name $net
        break
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set ::rerouted $name 1
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental
  repair_antennas -iterations 5 -ratio_margin 10
  detailed_route -output_drc $::env(REPORTS_DIR)/5_${stem}_drc.rpt -verbose 1
  set rounds 0
  while {$rounds < 3 && [repair_antennas -ratio_margin 10]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_${stem}_drc.rpt -verbose 1
    incr rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_${stem}_antennas.rpt
}

# Parasitics as sign-off extracts them, as in ECO 1: the kit's rules and cut
# resistances, with the capacitance scaled by 1.12 at the slow corner and 0.88
# at the fast one. The technology's own resistances are put back afterwards.
proc extract_routed {} {
  set tech [ord::get_db_tech]
  set kept {}
  foreach {layer ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
    dict set kept $layer [[$tech findLayer $layer] getResistance]
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/5_route.spef
  write_spef $spef
  dict for {layer ohms} $kept {
    [$tech findLayer $layer] setResistance $ohms
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set source [open $spef]
    set scaled [open $spef.$corner w]
    while {[gets $source line] >= 0 && ![string match {\*C_UNIT *} $line]} {
      puts $scaled $line
    }
    if {$line ne "*C_UNIT 1 PF"} {
      utl::error FLW 984 "eco: $spef gives the capacitance unit as '$line'"
    }
    puts $scaled "*C_UNIT $scale PF"
    fcopy $source $scaled
    close $source
    close $scaled
    read_spef -corner $corner $spef.$corner
  }
}

# The repair acts on the reset networks and on the nets of the cells that
# moved: every other cell and net, and every clock net, is held. Each domain's
# deasserting paths, from its synchronizer's clock pin to its reset pins, get a
# bound for the repair alone. They share the tree with the asserting paths,
# which static timing does not follow, so the bound sizes and buffers the tree
# for both. The constraints that sign-off reads are not changed.
set bounded {}
set reset_bounds {core 2.4 divider 2.4 register 2.0}
set reset_starts {core stage2$_DFF_PN0_ divider stage2$_DFF_PN0_ register stage2$_DFF_PN0_ config hold$_DFF_P_}

# With test_mode high the fall of reg_rst_n crosses the block to the
# configuration's bypass before it enters this tree, so the tree gets a
# tighter bound than its clock edge needs. Unbounded, the repair leaves it of
# the smallest buffers, too slow for that fall.
if {[lsearch -exact $domains config] >= 0} {
  dict set reset_bounds config 1.6
}
proc start_pin {domain} {
  get_pins "u_clock_reset.u_${domain}_reset.[dict get $::reset_starts $domain]/CLK"
}
dict for {domain bound} $reset_bounds {
  set loads {}
  foreach net [dict get $leaf_nets $domain] {
    lappend loads {*}[get_pins -of_objects [get_nets $net] -filter "direction == input"]
  }
  dict set bounded $domain $loads
  set_max_delay $bound -ignore_clock_latency -from [start_pin $domain] -to $loads
  puts "eco: $domain deasserting paths bounded at $bound ns for the repair, [llength $loads] reset pins"
}

proc report_networks {label} {
  dict for {domain bound} $::reset_bounds {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack \
      -from [start_pin $domain] -to [dict get $::bounded $domain]] 0]
    if {$path == ""} {
      utl::error FLW 985 "eco: no path from the $domain domain's register to its reset pins"
    }
    puts [format "eco: %s %s network, worst deasserting path %.3f ns to %s" $label $domain \
      [get_property $path arrival] [get_full_name [get_property $path endpoint]]]
  }
}

proc repair_networks {start_cells hold} {
  set held {}
  set free_nets {}
  foreach name [concat $::tree_nets $::root_nets] {
    dict set free_nets $name 1
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] == [cell_state $inst]} {
      $inst setDoNotTouch 1
      lappend held $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] == "SIGNAL" && ![string match clknet_* [$net getName]]} {
        dict set free_nets [$net getName] 1
      }
    }
  }
  foreach net [$::block getNets] {
    if {![$net isSpecial] && ![dict exists $free_nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "eco: [dict size $free_nets] nets open to repair"
  repair_design -slew_margin 20 -cap_margin 20

  # The reset pins' own nets take no functional repair: the synchronizers
  # release the resets, so no hold applies from the pins in that mode.
  foreach port $::ports {
    foreach net [dict get [walk_network [[$::block findBTerm $port] getNet]] nets] {
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
  }
  if {$hold} {
    repair_timing -setup -hold -setup_margin 0.1 -hold_margin $::env(ECO_HOLD_MARGIN) -repair_tns 100
  } else {
    repair_timing -setup -setup_margin 0.1 -repair_tns 100
  }
  foreach object $held {
    $object setDoNotTouch 0
  }
  legalize
}

# a first repair on the placement's estimate, before the networks are routed
estimate_parasitics -placement
report_slack placed
repair_networks $start_cells 0
report_slack "placed and repaired"
report_networks placed

route_changes $start_cells $start_nets eco3
extract_routed
report_slack routed
report_networks routed
report_checks -path_delay max -format end -group_path_count 8 -digits 3

# the second on the extracted parasitics, with hold and removal
set round_cells [cell_states]
set round_nets [net_states]
global_route -start_incremental
repair_networks $start_cells 1

# The shift mode hands the pins to the synchronizers' flops and, through the
# test arm, to every reset pin. Their removal checks get their delay on the
# pins' own nets, with all else held.
set_case_analysis 1 [get_ports test_mode]
set held {}
set arm_nets {}
foreach port $ports {
  foreach net [dict get [walk_network [[$block findBTerm $port] getNet]] nets] {
    dict set arm_nets [$net getName] 1
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 1
  lappend held $inst
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $arm_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
report_slack shift
foreach object $held {
  $object setDoNotTouch 0
}
set_case_analysis 0 [get_ports test_mode]
legalize
route_changes $round_cells $round_nets eco3_repair

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the networks after the ECO
foreach name [dict keys $roots] {
  set network [walk_network [dict get $roots $name]]
  set masters {}
  foreach inst [dict get $network repeaters] {
    dict incr masters [[$inst getMaster] getName]
  }
  puts [format "eco: %s network after, %d repeaters (%s), at most %d deep, and %d sinks, %.0f um of wire" $name \
    [llength [dict get $network repeaters]] $masters [dict get $network depth] [llength [dict get $network sinks]] \
    [network_length $network]]
}

# what changed, for the run's record and the frozen table
set changes {}
set final_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} {
    continue
  }
  dict set final_cells $name 1
  if {![dict exists $start_cells $name]} {
    lappend changes [list added $name $master]
    continue
  }
  lassign [dict get $start_cells $name] start_master x y
  if {$start_master != $master} {
    lappend changes [list resized $name $master]
  }
  if {[list $x $y] != [$inst getLocation]} {
    lappend changes [list moved $name $master]
  }
}
dict for {name state} $start_cells {
  set master [lindex $state 0]
  if {![dict exists $final_cells $name] && ![string match sg13g2_fill_* $master]} {
    lappend changes [list removed $name $master]
  }
}
dict for {name value} $rerouted {
  lappend changes [list rerouted $name]
}
set file [open $::env(RESULTS_DIR)/eco3_changes.txt w]
foreach change [lsort $changes] {
  puts $file [join $change " "]
}
close $file
foreach kind {added removed resized moved rerouted} {
  puts "eco: $kind [llength [lsearch -all -index 0 $changes $kind]]"
}

extract_routed
report_slack final
report_networks final
report_checks -path_delay max -format end -group_path_count 10 -digits 3
report_checks -path_delay min -format end -group_path_count 10 -digits 3
report_checks -path_delay max -digits 3 -fields {fanout cap slew}
write_db $::env(RESULTS_DIR)/5_route.odb
