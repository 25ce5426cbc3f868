# The 120 MHz grade of the tile, laid out by the tile's flow as its own flow
# variant on release 1.0's outline, pins and grid. It keeps the macro name
# mbf_tile, so that the grade's top places it as the other tops do.
include $(dir $(lastword $(MAKEFILE_LIST)))../mbf_tile/config.mk

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/g120/synth/mbf_tile/synth.v
export SDC_FILE             = $(PROJECT_ROOT)/constraints/mbf_tile_120.flow.sdc

# antenna repairs 10% below the limits, as for release 1.3's tile
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_SCRIPTS)/antenna_margin.tcl
export POST_DETAIL_ROUTE_TCL        = $(FLOW_SCRIPTS)/antenna_margin_route.tcl
