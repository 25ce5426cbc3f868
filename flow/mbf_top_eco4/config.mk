# The 104 MHz top after ECO 4, laid out afresh by the top's flow from release
# 1.4's RTL with the mends of eco/eco4, over the low-power tile, on release
# 1.0's outline, macro places and pins. Antennas go in the 120 MHz grade's
# order, and its reset stage builds the reset networks after routing.
include $(dir $(lastword $(MAKEFILE_LIST)))../mbf_top_lp/config.mk

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/eco4/synth/mbf_top/synth.v
export MBF_CONSTRAINTS      = $(PROJECT_ROOT)/constraints

# antennas: the tiles' diodes after the timing repair of global routing, and
# repairs 10% below the limits
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_SCRIPTS)/mbf_top_120/global_route.tcl
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_SCRIPTS)/mbf_top_120/antennas.tcl
export POST_DETAIL_ROUTE_TCL        = $(FLOW_SCRIPTS)/antenna_margin_route.tcl
