# Constraints of the reset stage of the grade's top: the layout's constraints with scan_en held at 0.
# The stage moves the core and divider synchronizers beside their reset pins on the north edge, which scan_en from the
# south edge reaches across the whole die. That path belongs to the shift mode at 40 ns, but the layout's constraints
# time it at the functional period, and the stage's repair, which goes by the worst end, stalled on it at -1.1 ns
# and left the new reset networks over their bounds.
# The stage reads a copy of this file beside its results, so the layout's constraints are found through the flow's
# configuration. The stage starts from the built tree, so the budgets count from it, as after the tree in the flow.
set ::clock_tree_built 1
source [file join $::env(MBF_CONSTRAINTS) mbf_top_120.flow.sdc]
set_case_analysis 0 [get_ports scan_en]
