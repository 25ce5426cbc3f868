source [file join [file dirname [info script]] .. scan_swap.tcl]

# pins on the north edge, spread over a span of the width
proc place_north_group {patterns from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDefUnits]
  set ports {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
    lappend ports {*}[lsort -dictionary $names]
  }
  set width [expr {double([$die dx]) / $dbu}]
  set step [expr {($to - $from) * $width / max([llength $ports] - 1, 1)}]
  set x [expr {$from * $width}]
  foreach name $ports {
    place_pin -pin_name $name -layer Metal2 -location [list $x [expr {double([$die yMax]) / $dbu}]] \
      -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# from west to east: the scan ports by the channel, the coefficient broadcast
# that comes along the feeder band from the west, the sample writes over the
# register file, the clock, and the sums under the gap between the banks
place_north_group {scan_en scan_in* scan_out*} 0.01 0.04
place_north_group {coef_valid coef_index* coef_apod* coef_data*} 0.06 0.34
place_north_group {wr_valid wr_first wr_data*} 0.38 0.58
place_north_group {clk rst_n clk_en} 0.62 0.64
place_north_group {sum_valid sum_beam sum_data* sum_range} 0.84 0.94
