export DESIGN_NAME = mbf_tile
export PLATFORM    = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow

# synthesis
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/mbf_tile/synth.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/mbf_tile.flow.sdc
export FLOW_SDC             = $(SDC_FILE)
export CORNERS              = slow fast

# floorplan: die and core from the netlist (flow/floorplan.py)
include $(WORK_HOME)/floorplan/mbf_tile.mk
export MAKE_TRACKS         = $(FLOW_SCRIPTS)/tracks.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal4
export REMOVE_ABC_BUFFERS  = 1
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/mbf_tile/floorplan.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/mbf_tile/pdn.tcl

# placement
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export TNS_END_PERCENT       = 100

# clock tree below the root gate, with leaves of 8 for the kit's fanout limit,
# and repair after the tree on constraints read again
export CTS_CLUSTER_SIZE       = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.05

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
export FILL_CELLS           = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ECO on the routed database. Sign-off's hold lay within 10 ps of this
# extraction's at both levels, so 35 ps here keeps 20 ps at sign-off.
export ECO_HOLD_MARGIN = 0.035
