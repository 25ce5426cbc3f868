# The low-power tile is laid out by the tile's flow as the flow variant lp, on
# release 1.0's outline, pins and grid. It keeps the macro name mbf_tile.
include $(dir $(lastword $(MAKEFILE_LIST)))../mbf_tile/config.mk

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/lp/synth/mbf_tile/synth.v

# the layout's constraints, with the core reset as late as the top delivers it
export SDC_FILE        = $(PROJECT_ROOT)/constraints/mbf_tile_lp.flow.sdc
export MBF_CONSTRAINTS = $(PROJECT_ROOT)/constraints

# antenna repairs 10% below the limits
export SKIP_ANTENNA_REPAIR           = 1
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1
export POST_GLOBAL_ROUTE_TCL         = $(FLOW_SCRIPTS)/antenna_margin.tcl
export POST_DETAIL_ROUTE_TCL         = $(FLOW_SCRIPTS)/antenna_margin_route.tcl
