# Every register that feeds an input pin of the coefficient memory must be
# free of asynchronous reset, with RESET_B held high by a tie cell, so that a
# reset asserted between clock edges cannot change a write in flight.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach ram {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$ram.lef
  read_liberty $kit/sg13g2_sram/lib/${ram}_slow_1p08V_125C.lib
}
foreach view [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : {}}] {
  read_lef $view/mbf_tile.lef
  read_liberty $view/mbf_tile_slow.lib
}
read_verilog $::env(NETLIST)
link_design mbf_top

set memories [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_1024x64_c2_bm_bist" *]
if {[llength $memories] != 1} {
  error "expected one coefficient memory, found [llength $memories]"
}
set memory [get_full_name [lindex $memories 0]]

set pins {}
foreach pattern {A_MEN A_WEN A_ADDR* A_DIN* A_BM*} {
  lappend pins {*}[get_pins $memory/$pattern]
}
puts "coefficient memory $memory, [llength $pins] input pins"

set registers 0
set failures 0
foreach cell [get_fanin -to $pins -startpoints_only -only_cells] {
  if {[get_full_name $cell] eq ""} {
    continue
  }
  if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
    continue
  }
  incr registers
  set name [get_full_name $cell]
  set reset [get_pins -quiet $name/RESET_B]
  if {$reset eq ""} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $reset] -filter "direction == output"]
  set tied [expr {$driver ne "" && [get_property [get_cells -of_objects $driver] ref_name] eq "sg13g2_tiehi"}]
  if {!$tied} {
    puts "FAIL $name has an asynchronous reset"
    incr failures
  }
}
puts "registers feeding the coefficient memory: $registers"
if {$registers == 0} {
  error "no register found in front of the coefficient memory"
}
if {$failures > 0} {
  error "$failures registers in front of the coefficient memory have an asynchronous reset"
}
puts "coefficient memory inputs: no asynchronous reset"
