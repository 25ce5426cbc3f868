# Checks on a placed database before it goes further: every endpoint
# constrained, every constraint matching an object, macros legal and every
# supply pin connected. Each failure prints a line starting with FAIL, and
# the script exits with an error after the last check.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(SDC_FILE)}]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(CHECK_DEF)]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  read_def $::env(CHECK_DEF)
} else {
  read_db $::env(RESULTS_DIR)/$stage.odb
}
set block [ord::get_db_block]

# constraints as committed, with warnings kept
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
set unmatched 0
foreach line [split $messages "\n"] {
  if {[regexp {not found} $line]} {
    incr unmatched
  }
}
if {$unmatched > 0} {
  fail "$unmatched constraint objects in $sdc match nothing"
}

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
  puts $unconstrained
  fail "unconstrained endpoints"
}

# macros: placed, locked, inside the core, on the placement grid, upright or mirrored
set core [$block getCoreArea]
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    fail "macro $name is off the site grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name is rotated ([$inst getOrient])"
  }
}
puts "macros checked: $macros"
if {[catch {check_placement -verbose} message]} {
  fail "illegal placement: $message"
}

# supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr open
      if {$open <= 10} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open > 0} {
  fail "$open supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] == "NULL"} {
    fail "no supply net $net"
  } elseif {[catch {check_power_grid -net $net} message]} {
    fail "power grid of $net: $message"
  }
}

# netlist and DEF for the equivalence and early checks
if {$failures == 0} {
  write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(RESULTS_DIR)/$stage.v
  write_def $::env(RESULTS_DIR)/$stage.def
  puts "placed design checks passed"
} else {
  error "$failures placed design checks failed"
}
