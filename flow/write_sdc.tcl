# The hand-off SDC of one mode: the committed constraints as the timer reads
# them on the final layout at the slow corner. Port budgets then stand against
# a register of the built tree, and the SDC needs no procedure of its own.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_slow.spef

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(DESIGN_NAME).$::env(MODE).sdc
