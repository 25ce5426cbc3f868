# stitch scan_in[k] -> scan_out[k] by location, after the first global placement

# this level's chains are the scan inputs that drive nothing yet, and the
# others feed the chains of hardened blocks
set block [ord::get_db_block]
set chain_count 0
while {[set port [$block findBTerm "scan_in\[$chain_count\]"]] != "NULL"
       && [llength [[$port getNet] getITerms]] == 0} {
  incr chain_count
}
if {$chain_count == 0} {
  utl::error FLW 901 "scan: no free scan_in ports"
}

# flops and their centres
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] == "NULL"} {
    continue
  }
  set box [$inst getBBox]
  dict set flops [$inst getName] [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the placement's timing repair may buffer the net between the two stages
proc driven_flop {flops inst} {
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] == "D" && [dict exists $flops [$load getName]]} {
        return [$load getName]
      }
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm X] getNet]
      }
    }
  }
  utl::error FLW 902 "scan: [$inst getName] drives no second synchronizer stage"
}

# a synchronizer's first stage (register stage1 of the synchronizer
# wrappers) is followed by its second stage, so that no chain ends on it and
# its output reaches no other flop
set units {}
set followers {}
dict for {name flop} $flops {
  if {[regexp {[./]stage1(\[[0-9]+\])?(\$|$)} $name]} {
    dict set followers $name [driven_flop $flops [lindex $flop 0]]
  }
}
dict for {name flop} $flops {
  if {$name in [dict values $followers]} {
    continue
  }
  set members [list $name]
  if {[dict exists $followers $name]} {
    lappend members [dict get $followers $name]
  }
  lappend units [list {*}[lrange $flop 1 2] $members]
}

# columns of equal count, each walked in rows of bands: chain k goes away
# from the scan ports in column 2k and comes back in column 2k+1
set die [$block getDieArea]
set pin_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set from_north [expr {[$pin_box yMin] > ([$die yMin] + [$die yMax]) / 2}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set band [expr {int(2.0 * sqrt($core_area / [llength $units]))}]

set columns [expr {2 * $chain_count}]
set units [lsort -integer -index 0 $units]
set per_column [expr {double([llength $units]) / $columns}]
set order {}
for {set column 0} {$column < $columns} {incr column} {
  set first [expr {int(round($column * $per_column))}]
  set last [expr {int(round(($column + 1) * $per_column)) - 1}]
  set away [expr {$column % 2 == 0}]
  set down [expr {$from_north == $away}]
  set keyed {}
  foreach unit [lrange $units $first $last] {
    lassign $unit x y
    set row [expr {$down ? -($y / $band) : ($y / $band)}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along {*}$unit]
  }
  foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $unit 4]
  }
}

# wire the chains, cut between units only
set per_chain [expr {double([dict size $flops]) / $chain_count}]
set chain 0
set length 0
set start 0
set net [[$block findBTerm "scan_in\[0\]"] getNet]
foreach unit $order {
  foreach name $unit {
    set inst [lindex [dict get $flops $name] 0]
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "${name}_scan"]
      [$inst findITerm Q] connect $net
    }
    incr length
  }
  if {$length >= round(($chain + 1) * $per_chain) || $unit == [lindex $order end]} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    $port disconnect
    $port connect $net
    puts "scan: chain $chain ends on $name after [expr {$length - $start}] flops"
    set start $length
    incr chain
    if {$chain < $chain_count} {
      set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    }
  }
}

# the cells that tied scan_out low now drive nothing
eliminate_dead_logic

# The ports were buffered before the chains existed, so a scan port that now
# meets a flop directly gets a buffer of its own beside it
set port_buffer [[ord::get_db] findMaster sg13g2_buf_1]
set buffered 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set port [$block findBTerm $name]
    set net [$port getNet]
    set others [$net getITerms]
    if {[llength $others] == 1
        && [string match sg13g2_buf* [[[[lindex $others 0] getInst] getMaster] getName]]} {
      continue
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_port_buffer_$buffered"]
    set inner [odb::dbNet_create $block "scan_port_net_$buffered"]
    set box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    if {[$port getIoType] == "INPUT"} {
      foreach iterm $others {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      $port disconnect
      $port connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    }
    incr buffered
  }
}
puts "scan: $buffered scan ports buffered"
global_connect

# Later repairs take out buffers that gain no time, port buffers among them,
# and sign-off wants a buffer at every port, so these are kept as they are
set kept 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      incr kept
    }
  }
}
puts "scan: $kept port buffers kept"
