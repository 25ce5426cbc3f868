source [file join [file dirname [info script]] .. global_route.tcl]

# the logic at the SRAMs' pins packs Metal2 tighter than in the tile, where
# 0.65 left 149 edges over after the global route, and the corners of the
# macros leave Metal3 few tracks
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.05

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
