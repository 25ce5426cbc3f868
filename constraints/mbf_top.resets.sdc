# Constraints of the reset stage of the 104 MHz top after ECO 4: the layout's constraints with scan_en held at 0.
# The stage moves the core and divider synchronizers beside their reset pins on the north edge, and the path from
# scan_en on the south edge belongs to the shift mode at 40 ns, which the layout's constraints time at the functional
# period. The stage starts from the built tree, so the budgets count from it.
set ::clock_tree_built 1
source [file join $::env(MBF_CONSTRAINTS) mbf_top.flow.sdc]
set_case_analysis 0 [get_ports scan_en]
