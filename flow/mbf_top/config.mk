export DESIGN_NAME = mbf_top
export PLATFORM    = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow
TILE_VIEWS   := $(WORK_HOME)/results/ihp-sg13g2/mbf_tile/base
SRAM_VIEWS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# synthesis
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/mbf_top/synth.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/mbf_top.flow.sdc
export FLOW_SDC             = $(SDC_FILE)
export CORNERS              = slow fast

# macros: the hardened tile and the SRAMs
export ADDITIONAL_LEFS      = $(TILE_VIEWS)/mbf_tile.lef \
                              $(SRAM_VIEWS)/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
                              $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
export ADDITIONAL_GDS       = $(TILE_VIEWS)/6_final.gds \
                              $(SRAM_VIEWS)/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds \
                              $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds
export ADDITIONAL_SLOW_LIBS = $(TILE_VIEWS)/mbf_tile_slow.lib \
                              $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
                              $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(TILE_VIEWS)/mbf_tile_fast.lib \
                              $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib \
                              $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(TILE_VIEWS)/mbf_tile_typ.lib \
                              $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib \
                              $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib

# floorplan: die and core from the netlist and the views (flow/floorplan.py)
include $(WORK_HOME)/floorplan/mbf_top.mk
export MAKE_TRACKS          = $(FLOW_SCRIPTS)/tracks.tcl
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal4
export REMOVE_ABC_BUFFERS   = 1
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/mbf_top/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/mbf_top/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/mbf_top/pins.tcl
export TAPCELL_TCL          = $(FLOW_SCRIPTS)/mbf_top/rows.tcl
export MACRO_PLACE_HALO     = 0 0
export PDN_TCL              = $(FLOW_SCRIPTS)/mbf_top/pdn.tcl

# placement
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export TNS_END_PERCENT       = 100

# clock tree with leaves of 8 for the kit's fanout limit, and repair after the
# tree on constraints read again. The SRAMs' inputs need about 1 ns of hold
export CTS_CLUSTER_SIZE       = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/mbf_top/global_route.tcl
export FILL_CELLS           = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ECO on the routed database. Sign-off's hold lay within 10 ps of this
# extraction's at both levels, so 35 ps here keeps 20 ps at sign-off.
export ECO_HOLD_MARGIN = 0.035
