source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# the cones of the new and changed registers (scripts/eco_cones.py)
source $::env(ECO_CONES)

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master == "NULL"} {
    utl::error FLW 950 "eco: no master $name"
  }
  return $master
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  lsort $pins
}

proc create_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net == "NULL"} {
    utl::error FLW 951 "eco: cannot create net $name"
  }
  $net setSigType SIGNAL
  return $net
}

# master and place of every cell, and the pins of every net, to tell later what changed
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
set start_cells [cell_states]
set start_nets [net_states]
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> register]} {
    dict set registers $register $inst
  }
}

proc register_inst {name} {
  set key [db_name $name]
  if {![dict exists $::registers $key]} {
    utl::error FLW 952 "eco: no register $name in the database"
  }
  dict get $::registers $key
}

# Every net whose pins changed, or whose cells moved or changed, loses its
# wires and is routed again, and antennas are repaired on the routed nets
proc route_changes {cells nets} {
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

  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco1_drc.rpt -verbose 1
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco1_drc.rpt -verbose 1
    incr rounds
  }
}
set rerouted {}

# Parasitics as sign-off extracts them: the kit's rules and cut resistances,
# with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
# one. The first extraction of the ECO's wires with the flow's rules read 0.9 ns
# of setup better than sign-off on the read data, whose wires are long. The
# technology's own resistances are put back before the database is written.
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
      utl::error FLW 957 "eco: $spef gives the capacitance unit as '$line'"
    }
    puts $scaled "*C_UNIT $scale PF"
    fcopy $source $scaled
    close $source
    close $scaled
    read_spef -corner $corner $spef.$corner
  }
}

proc report_slack {label} {
  puts [format "eco: %s setup %.3f (tns %.3f) hold %.3f (tns %.3f)" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

remove_fillers
global_route -start_incremental

# New registers stand beside the register whose clock leaf, reset and scan
# enable they take, and are swapped for their scan twins as the flow swaps
# every flop. Their clock leaves are settled once they are placed.
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set new_registers {}
foreach {kind name master output data reference} $eco_registers {
  if {$kind != "new"} {
    continue
  }
  if {[dict exists $registers [db_name $name]]} {
    utl::error FLW 953 "eco: $name is in the start database already"
  }
  set twin [register_inst $reference]
  set inst [odb::dbInst_create $block [find_master [dict get $scan_twin $master]] [db_name $name]]
  $inst setLocation {*}[$twin getLocation]
  $inst setOrient [$twin getOrient]
  $inst setPlacementStatus PLACED
  foreach pin {CLK RESET_B SCE} {
    [$inst findITerm $pin] connect [[$twin findITerm $pin] getNet]
  }
  [$inst findITerm Q] connect [create_net [db_name $output]]
  dict set registers [regsub {\$.*$} [db_name $name] ""] $inst
  lappend new_registers $inst
}

# The cone's nets in the database: register outputs, inputs after their port
# buffer, and the cone's own nets. The cones take each input through a buffer
# of their own, so that the input's paths to the ready outputs keep the load
# that they were timed with; without it awready and arready missed by 0.37 ns.
set cone_nets {}
set port_nets {}
proc cone_net {token} {
  lassign $token kind name
  switch $kind {
    reg {
      return [[[register_inst [regsub {\$.*$} $name ""]] findITerm Q] getNet]
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm == "NULL"} {
        utl::error FLW 954 "eco: no port $name"
      }
      set net [$bterm getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] != "CORE_ANTENNACELL"} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] in $::port_buffers} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
      }
      if {![dict exists $::port_nets $name]} {
        set number [dict size $::port_nets]
        set buffer [odb::dbInst_create $::block [find_master sg13g2_buf_1] eco1_port_buf_$number]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect [create_net eco1_port_net_$number]
        lappend ::cone_cells $buffer
        dict set ::port_nets $name [[$buffer findITerm X] getNet]
      }
      return [dict get $::port_nets $name]
    }
    net {
      if {![dict exists $::cone_nets $name]} {
        dict set ::cone_nets $name [create_net eco1_net_[dict size $::cone_nets]]
      }
      return [dict get $::cone_nets $name]
    }
  }
  utl::error FLW 955 "eco: cone input $token is not handled"
}
set port_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# the cones' cells
set cone_cells {}
set number 0
foreach {name master pins} $eco_cells {
  set inst [odb::dbInst_create $block [find_master $master] eco1_cell_$number]
  incr number
  foreach {pin token} $pins {
    [$inst findITerm $pin] connect [cone_net $token]
  }
  lappend cone_cells $inst
}

# each register's D input on its new cone; the old cone of a changed one is left to the sweep
set old_nets {}
foreach {kind name master output data reference} $eco_registers {
  set inst [register_inst [regsub {\$.*$} $name ""]]
  set d [$inst findITerm D]
  if {$kind == "changed"} {
    lappend old_nets [$d getNet]
    $d disconnect
  }
  $d connect [cone_net $data]
}

# Dead gates: a cell whose outputs reach nothing goes, with the diodes on its
# nets, and the sweep follows its inputs back
set removed {}
set work $old_nets
while {[llength $work] > 0} {
  set work [lassign $work net]
  if {[dict exists $removed net:[$net getName]] || [load_count $net] > 0} {
    continue
  }
  set driver [driver_iterm $net]
  if {$driver != "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] != "CORE"} {
      continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [load_count [$iterm getNet]] > 0} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    dict set removed [$inst getName] [$master getName]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[load_count $input] == 0} {
        lappend work $input
      }
    }
  }
  foreach iterm [$net getITerms] {
    dict set removed [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]
    odb::dbInst_destroy [$iterm getInst]
  }
  dict set removed net:[$net getName] net
  odb::dbNet_destroy $net
}
set removed_cells [lsearch -all -inline -not [dict keys $removed] net:*]
puts "eco: [llength $new_registers] registers and [llength $cone_cells] cone cells added,\
  [llength $removed_cells] cells removed"

# Each new cell starts at the mean of the cells it connects to, the new ones
# included, which a few rounds settle. Clock, reset and scan nets do not pull.
# Global placement then spreads the new cells over the free sites with every
# other cell locked. From the means alone, legalization had moved cells up to
# 176 um and the new nets were 125 mm long; spread first, they were 78 mm.
proc pull_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
      continue
    }
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial] && [llength [$net getITerms]] <= 40} {
      lappend nets $net
    }
  }
  return $nets
}
foreach inst $cone_cells {
  $inst setLocation {*}[[lindex $new_registers 0] getLocation]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $cone_cells {
    set x 0
    set y 0
    set count 0
    foreach net [pull_nets $inst] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other != $inst} {
          lassign [inst_center $other] other_x other_y
          incr x $other_x
          incr y $other_y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
  }
}
foreach inst $cone_cells {
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -skip_initial_place -incremental -density 0.6 -pad_left 0 -pad_right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Only the new cells move in legalization: every cell of the start that is
# still as it was is locked around it, and placed again after it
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

# Clock leaves: a new register joins its twin's leaf while the leaf drives
# fewer than eight sinks, the kit's fanout limit. The rest go to new leaf
# buffers, copies of the twin's leaf buffer on the same parent net, so their
# insertion delay matches the leaves beside them.
set leaf_limit 8
set new_leaves {}
set waiting {}
set leaf_buffer {}
foreach inst $new_registers {
  set leaf [[$inst findITerm CLK] getNet]
  if {[load_count $leaf] <= $leaf_limit} {
    continue
  }
  [$inst findITerm CLK] disconnect
  set buffer [[driver_iterm $leaf] getInst]
  set parent [[$buffer findITerm A] getNet]
  dict lappend waiting [$parent getName] $inst
  dict set leaf_buffer [$parent getName] $buffer
}

# a clock net's root and its depth below it, in buffers
proc tree_place {net} {
  set depth 0
  while {[set driver [driver_iterm $net]] != "NULL"
         && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    incr depth
  }
  list [$net getName] $depth
}
set clock_nets {}
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]]} {
    dict lappend clock_nets [tree_place $net] $net
  }
}

# A new leaf hangs on the parent of its twin's leaf, or on the nearest net of
# the same tree and depth that has room for it
dict for {parent_name insts} $waiting {
  set buffer [dict get $leaf_buffer $parent_name]
  set level [tree_place [$block findNet $parent_name]]
  for {set first 0} {$first < [llength $insts]} {incr first $leaf_limit} {
    set group [lrange $insts $first [expr {$first + $leaf_limit - 1}]]
    set x 0
    set y 0
    foreach inst $group {
      lassign [inst_center $inst] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set parent ""
    foreach net [dict get $clock_nets $level] {
      if {[load_count $net] >= $leaf_limit} {
        continue
      }
      lassign [inst_center [[driver_iterm $net] getInst]] net_x net_y
      set d [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {[$net getName] == $parent_name} {
        set d -1
      }
      if {$parent == "" || $d < $parent_distance} {
        set parent $net
        set parent_distance $d
      }
    }
    if {$parent == ""} {
      utl::error FLW 956 "eco: no net at the depth of $parent_name has room for a leaf"
    }
    set name eco1_clkbuf_[llength $new_leaves]
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set net [odb::dbNet_create $block eco1_clknet_[llength $new_leaves]]
    $net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm X] connect $net
    foreach inst $group {
      [$inst findITerm CLK] connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend new_leaves $copy
    puts "eco: leaf $name on [$parent getName] for [llength $group] registers"
  }
}
puts "eco: [llength $new_leaves] new clock leaves"

# Scan: the new registers join the chain after the top register nearest to
# them, in order of distance, and that register's successor follows the last
proc distance {a b} {
  lassign [inst_center $a] ax ay
  lassign [inst_center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
set best ""
foreach inst [dict values $registers] {
  if {$inst in $new_registers || [string match *stage* [$inst getName]]} {
    continue
  }
  set successors {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] == "SCD"} {
      lappend successors $iterm
    }
  }
  if {[llength $successors] != 1} {
    continue
  }
  set d [distance $inst [lindex $new_registers 0]]
  if {$best == "" || $d < $best_distance} {
    set best $inst
    set best_distance $d
    set successor [lindex $successors 0]
  }
}
set previous $best
set left $new_registers
while {[llength $left] > 0} {
  set next [lindex $left 0]
  foreach inst $left {
    if {[distance $previous $inst] < [distance $previous $next]} {
      set next $inst
    }
  }
  set left [lsearch -all -inline -not -exact $left $next]
  [$next findITerm SCD] connect [[$previous findITerm Q] getNet]
  set previous $next
}
$successor disconnect
$successor connect [[$previous findITerm Q] getNet]
puts "eco: scan chain from [$best getName] through the new registers to [[$successor getInst] getName]"
legalize

route_changes $start_cells $start_nets
extract_routed
report_slack functional

# Repair to the flow's hold margin, on the extracted parasitics, of the new
# nets and of any path that the change slowed, in a second round of routing
set round_cells [cell_states]
set round_nets [net_states]

# The repair acts on what the ECO changed and on nothing else: every cell of
# the start that is as it was, and every net whose pins are those of the
# start, is held for it. A path into the new cones is then mended on the ECO's
# own nets and cells.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] == [cell_state $inst]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [dict exists $start_nets $name] && [dict get $start_nets $name] == [net_pins $net]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
global_route -start_incremental
# A margin of 20% on slew and capacitance, because the read data's long wires
# came within 0.3% of the slew limit at sign-off without it
repair_design -slew_margin 20 -cap_margin 20
# 0.1 ns of setup margin covers the spread between this extraction and sign-off's
repair_timing -setup -hold -setup_margin 0.1 -hold_margin $::env(ECO_HOLD_MARGIN) -repair_tns 100
foreach object $held {
  $object setDoNotTouch 0
}
legalize
route_changes $round_cells $round_nets

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# what changed, for the run's record and for the sign-off's frozen table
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
set file [open $::env(RESULTS_DIR)/eco1_changes.txt w]
foreach change [lsort $changes] {
  puts $file [join $change " "]
}
close $file
foreach kind {added removed resized moved rerouted} {
  puts "eco: $kind [llength [lsearch -all -index 0 $changes $kind]]"
}

extract_routed
report_slack final
write_db $::env(RESULTS_DIR)/5_route.odb
