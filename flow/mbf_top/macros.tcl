set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "floorplan: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place_at {inst x y orientation} {
  set x [expr {round($x / 0.48) * 0.48}]
  set y [expr {round($y / 3.78) * 3.78}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# bands and margins in um, where 24.96 is the widest channel under 25 um
# that keeps the tiles on the site grid
set tile_channel 24.96
set feeder_band 160.0
set compound_channel 220.0
set north_logic 250.0
set queue_room 250.0

lassign [size_of [find_macro {(^|[./])u_tile0$}]] tile_width tile_height
lassign [size_of [find_macro {(^|[./])u_bank0([./]|$)}]] bank_width bank_height
lassign [size_of [find_macro {(^|[./])u_coef([./]|$)}]] coef_width coef_height

set row_width [expr {4 * $tile_width + 3 * $tile_channel}]
set lower_y [expr {$core_bottom + $tile_height + $feeder_band}]
set upper_y [expr {$lower_y + $bank_height + $compound_channel}]
set coef_y [expr {$core_top - $north_logic - $coef_height}]
if {$core_left + $coef_width + $tile_channel > $core_right - $queue_room - $row_width} {
  utl::error FLW 911 "floorplan: the tile row leaves no room for the coefficient memory"
}
if {$upper_y + $bank_height > $core_top} {
  utl::error FLW 912 "floorplan: the bank rows do not fit under the north edge"
}

# a column over each tile: the lower bank mirrored with its pins up, the
# upper bank with its pins down, both facing the compounding channel. The
# tile row stops short of the east edge to leave room for the output queue
for {set tile 0} {$tile < 4} {incr tile} {
  set x [expr {$core_right - $queue_room - (4 - $tile) * $tile_width - (3 - $tile) * $tile_channel}]
  place_at [find_macro "(^|\[./\])u_tile$tile\$"] $x $core_bottom R0
  place_at [find_macro "(^|\[./\])u_bank[expr {2 * $tile}](\[./\]|\$)"] $x $lower_y MX
  place_at [find_macro "(^|\[./\])u_bank[expr {2 * $tile + 1}](\[./\]|\$)"] $x $upper_y R0
}

# coefficient memory in the north-west corner, pins up to the setup and
# register logic under the north edge
place_at [find_macro {(^|[./])u_coef([./]|$)}] $core_left $coef_y MX

# plain channels between the tiles
for {set tile 1} {$tile < 4} {incr tile} {
  set west [[find_macro "(^|\[./\])u_tile[expr {$tile - 1}]\$"] getBBox]
  set east [[find_macro "(^|\[./\])u_tile$tile\$"] getBBox]
  create_blockage -region [list [expr {double([$west xMax]) / $dbu}] [expr {double([$west yMin]) / $dbu}] \
    [expr {double([$east xMin]) / $dbu}] [expr {double([$east yMax]) / $dbu}]]
}

# the output queue at the east end of the channel, beside the output pins,
# east of the last column, so that it leaves the channel to the compounding.
# The queue's unnamed gates join its registers where all their nets stay
# within the queue
set bank [[find_macro {(^|[./])u_bank6([./]|$)}] getBBox]
set upper [[find_macro {(^|[./])u_bank7([./]|$)}] getBBox]
set region [odb::dbRegion_create $block out_queue]
odb::dbBox_create $region [expr {[$bank xMax] + round(12.6 * $dbu)}] [expr {[$bank yMax] - round(150 * $dbu)}] \
  [$core xMax] [expr {[$upper yMin] + round(150 * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region out_queue]

set members {}
foreach inst [$block getInsts] {
  if {[string match "u_out_queue.*" [$inst getName]]} {
    dict set members [$inst getName] 1
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst [$block getInsts] {
    if {[dict exists $members [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set inside 1
    set signals 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
        continue
      }
      incr signals
      foreach other [$net getITerms] {
        if {[$other getInst] != $inst && ![dict exists $members [[$other getInst] getName]]} {
          set inside 0
          break
        }
      }
      if {!$inside || [llength [$net getBTerms]] > 0} {
        set inside 0
        break
      }
    }
    if {$inside && $signals > 0} {
      dict set members [$inst getName] 1
    }
  }
}
dict for {name -} $members {
  $group addInst [$block findInst $name]
}
puts "floorplan: [dict size $members] cells in the output queue's region"
