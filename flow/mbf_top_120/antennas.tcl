# Antennas in release 1.3's order: the tiles' diodes follow the timing repair
# of global routing, so that no buffer that the repair adds comes between a
# diode and its gate, and the antenna repair then runs 10% below the limits.
#
# The tile's abstract has no antenna areas, so check_antennas cannot see the
# gates behind its inputs or the metal behind its outputs. A diode goes beside
# each tile input and beside each gate that a tile drives.
set block [ord::get_db_block]
set ::diodes 0

proc place_diode {net x y} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set inst [odb::dbInst_create [ord::get_db_block] $master "tile_antenna_$::diodes"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::diodes
}

global_route -start_incremental
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] != "mbf_tile"} {
    continue
  }
  foreach pin [$tile getITerms] {
    set net [$pin getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    if {[$pin isInputSignal]} {
      lassign [$pin getAvgXY] - x y
      place_diode $net $x $y
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getInst] != $tile && [$load isInputSignal]} {
        set box [[$load getInst] getBBox]
        place_diode $net [$box xMin] [$box yMin]
      }
    }
  }
}
puts "antennas: $::diodes diodes beside the tiles' pins and loads"

global_connect
detailed_placement
check_placement
global_route -end_incremental

source [file join [file dirname [info script]] .. antenna_margin.tcl]
