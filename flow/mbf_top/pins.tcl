set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

proc box_of {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set dbu [[ord::get_db_block] getDefUnits]
      return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  utl::error FLW 913 "pins: no macro matches $pattern"
}

proc ports_of {patterns} {
  set ports {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
    lappend ports {*}[lsort -dictionary $names]
  }
  return $ports
}

# spread ports evenly from one point to another along an edge
proc place_along {patterns layer x0 y0 x1 y1} {
  set ports [ports_of $patterns]
  set steps [expr {max([llength $ports] - 1, 1)}]
  set index 0
  foreach name $ports {
    set x [expr {$x0 + ($x1 - $x0) * $index / $steps}]
    set y [expr {$y0 + ($y1 - $y0) * $index / $steps}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# the pins follow the macros
lassign [box_of {(^|[./])u_tile0$}] - - - tile_top
lassign [box_of {(^|[./])u_bank0([./]|$)}] - lower_bottom - lower_top
lassign [box_of {(^|[./])u_bank1([./]|$)}] - upper_bottom - -
lassign [box_of {(^|[./])u_coef([./]|$)}] coef_left - coef_right -

# samples west beside the feeder band, output east beside the channel,
# registers and trigger north over the coefficient memory, clock and resets
# north at the middle
place_along {smp_valid smp_data*} Metal3 0 [expr {$tile_top + 10}] 0 [expr {$lower_bottom - 10}]
place_along {out_valid out_data* out_ready} Metal3 $die_right [expr {$lower_top + 20}] \
  $die_right [expr {$upper_bottom - 20}]
place_along {trig_valid trig_index* reg_phase s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*} Metal2 \
  [expr {$coef_left + 10}] $die_top [expr {$coef_right - 10}] $die_top
place_along {clk rst_n reg_rst_n} Metal2 [expr {$die_right / 2 - 10}] $die_top \
  [expr {$die_right / 2 + 10}] $die_top

# each tile's chains come up the channel on its west side, the top's own
# chains start under the west corner, and the scan controls enter at the
# middle of the tile row, from where their trees reach every tile
place_along {scan_in[0] scan_in[1] scan_out[0] scan_out[1]} Metal2 \
  [expr {$coef_left + 20}] 0 [expr {$coef_left + 80}] 0
lassign [box_of {(^|[./])u_tile2$}] middle
place_along {scan_en test_mode} Metal2 [expr {$middle - 15}] 0 [expr {$middle - 10}] 0
for {set tile 0} {$tile < 4} {incr tile} {
  lassign [box_of "(^|\[./\])u_tile$tile\$"] left
  set first [expr {2 * $tile + 2}]
  set second [expr {2 * $tile + 3}]
  place_along [list "scan_in\[$first\]" "scan_in\[$second\]" "scan_out\[$first\]" "scan_out\[$second\]"] \
    Metal2 [expr {$left - 22}] 0 [expr {$left - 17}] 0
}

# The feeder's input registers sit at the west edge beside the sample pins,
# so that each sample port drives a short wire and the top's timing views
# keep their accuracy at the slopes that a driver gives
set pins_low {}
set pins_high {}
foreach bterm [$block getBTerms] {
  if {[string match "smp_*" [$bterm getName]]} {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend pins_low [$box yMin]
      lappend pins_high [$box yMax]
    }
  }
}
if {[llength $pins_low] == 0} {
  utl::error FLW 913 "floorplan: no placed sample pins"
}
set core [$block getCoreArea]
set region [odb::dbRegion_create $block feeder_input]
odb::dbBox_create $region [$core xMin] [expr {[tcl::mathfunc::min {*}$pins_low] - round(40 * $dbu)}] \
  [expr {[$core xMin] + round(60 * $dbu)}] [expr {[tcl::mathfunc::max {*}$pins_high] + round(40 * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region feeder_input]
set count 0
foreach inst [$block getInsts] {
  if {[string match "u_feeder.input_*" [$inst getName]] && [[$inst getMaster] isSequential]} {
    $group addInst $inst
    incr count
  }
}
if {$count != 81} {
  utl::error FLW 914 "floorplan: $count input registers of the feeder, 81 expected"
}
puts "floorplan: $count input registers of the feeder at the west edge"
