# Logic that reads a reset as data may reach it through an inverter that
# synthesis placed and the router's repair later replaced with one of its own
# inverters. ECO 3's reset stage takes the repair's inverters as repeaters, so
# such an inverter is renamed as logic here, which ends that stage's walk
# there and leaves the inverter and its loads as they are.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RESETS_START_ODB) $::env(RESETS_START_SDC)
set block [ord::get_db_block]

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]} {
    return 1
  }
  expr {[string match sg13g2_inv_* $master] && [regexp {^(rebuffer|load_slew|fanout|split|hold|wire)} [$inst getName]]}
}

# each logic sink reached with odd polarity, with the last inverter above it
proc inverted_logic {net} {
  set found {}
  set work [list $net 0 ""]
  while {[llength $work] > 0} {
    set work [lassign $work current parity inverter]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] == "CORE_ANTENNACELL"} {
        continue
      }
      if {[is_repeater $inst]} {
        if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
          lappend work [[$inst findITerm Y] getNet] [expr {!$parity}] $inst
        } else {
          lappend work [[$inst findITerm X] getNet] $parity $inverter
        }
        continue
      }
      if {$parity} {
        dict set found [$inverter getName] $inverter
      }
    }
  }
  return $found
}

set roots {}
foreach port {rst_n reg_rst_n} {
  lappend roots [[$block findBTerm $port] getNet]
}
foreach domain {core divider register config} {
  set mux [$block findInst u_clock_reset.u_${domain}_reset.u_bypass.u_mux]
  if {$mux != "NULL"} {
    lappend roots [[$mux findITerm X] getNet]
  }
}

set renamed 0
foreach root $roots {
  dict for {name inverter} [inverted_logic $root] {
    $inverter rename "reset_logic_inv_$renamed"
    puts "reset_logic: $name on [$root getName] renamed reset_logic_inv_$renamed"
    incr renamed
  }
}
puts "reset_logic: $renamed inverters renamed as logic"

# Synthesis keeps the test bypass muxes as instantiated, and the flow's
# repair marks some of its own cells. The reset stage replaces the networks'
# repeaters and gives each pin its own buffers ahead of the bypasses, so every
# cell but the clock gates is released here, as a database read from DEF has
# them.
set released 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    $inst setDoNotTouch 0
    incr released
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr released
  }
}
puts "reset_logic: $released cells and nets released"

# Synthesis may buffer a synchronizer's output with inverters in series, which
# the reset stage would take as logic and leave the reset pins behind them out
# of the new tree. Every pin reached from a root through buffers and inverters
# with even polarity joins the root, whose tree the stage then builds, and the
# repeaters left without loads are removed.
proc even_loads {net parity} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend found {*}[even_loads [[$inst findITerm X] getNet] $parity]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend found {*}[even_loads [[$inst findITerm Y] getNet] [expr {!$parity}]]
    } elseif {!$parity} {
      lappend found $iterm
    }
  }
  return $found
}

set moved 0
foreach root $roots {
  foreach iterm [even_loads $root 0] {
    if {[$iterm getNet] != $root} {
      $iterm disconnect
      $iterm connect $root
      incr moved
    }
  }
}
set removed 0
set dead 1
while {$dead} {
  set dead 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set output [$inst findITerm X]
    } elseif {[string match sg13g2_inv_* $master]} {
      set output [$inst findITerm Y]
    } else {
      continue
    }
    set net [$output getNet]
    if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set used 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set dead 1
    }
  }
}
puts "reset_logic: $moved pins moved to their reset roots, $removed repeaters without loads removed"
# The stage's repair works by the worst end, and one end that it cannot reach
# stopped it with most of the networks' paths over their bounds. Closing the
# ends within reach is stored in the database, where the stage's repair reads
# it.
set_opt_config -close_reachable 1 -effort high

write_db $::env(RESULTS_DIR)/5_5_resets_start.odb
