# The 120 MHz grade of the top, laid out by the top's flow as its own flow
# variant on release 1.0's outline, macro places and pins, over the grade's
# tile. G120_TILE_VIEWS names other tile views, such as release 1.4's.
include $(dir $(lastword $(MAKEFILE_LIST)))../mbf_top/config.mk

TILE_VIEWS := $(or $(G120_TILE_VIEWS),$(WORK_HOME)/results/ihp-sg13g2/mbf_tile/g120)

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/g120/synth/mbf_top/synth.v
export SDC_FILE             = $(PROJECT_ROOT)/constraints/mbf_top_120.flow.sdc
export MBF_CONSTRAINTS      = $(PROJECT_ROOT)/constraints

# the memories' read clocks 0.8 ns ahead of the leaves of their tree, and
# repair after the tree on constraints read again
export POST_CTS_TCL        = $(FLOW_SCRIPTS)/mbf_top_120/post_cts.tcl
export MACRO_CLOCK_ADVANCE = 0.8

# the core-ready register's clock earlier than its leaf, which balances its
# paths to the AXI ready outputs against the ready registers' (post_cts.tcl)
export READY_CLOCK_ADVANCE = 0.33

# antennas in release 1.3's order: the tiles' diodes after the timing repair
# of global routing, and repairs 10% below the limits
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_SCRIPTS)/mbf_top_120/global_route.tcl
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_SCRIPTS)/mbf_top_120/antennas.tcl
export POST_DETAIL_ROUTE_TCL        = $(FLOW_SCRIPTS)/antenna_margin_route.tcl
