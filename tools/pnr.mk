# layout stages of OpenROAD-flow-scripts, run by laypnr, and pictures by openroad

PNR_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
PNR_ROOT  := $(abspath $(dir $(PNR_MAKEFILE))/..)
FLOW_HOME ?= /opt/orfs/flow
PNR_EXE   ?= /usr/local/bin/laypnr
PNR_DRAW  ?= $(shell command -v openroad)
PNR_WORK  ?= $(PNR_ROOT)/build/flow
PNR_CORES ?= 4
PYTHON    ?= python3

PNR_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
PNR_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
TILE_NETLIST ?= $(PNR_ROOT)/build/synth/mbf_tile/synth.v
TOP_NETLIST  ?= $(PNR_ROOT)/build/synth/mbf_top/synth.v

pnr_results = $(PNR_WORK)/results/ihp-sg13g2/$(1)/base
pnr_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PNR_ROOT)/flow/$(1)/config.mk WORK_HOME=$(PNR_WORK) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) SYNTH_NETLIST_FILES=$(2)

# the netlist is copied in once, and marking the copy old keeps make from
# redoing every stage on each call
pnr_stage = $(call pnr_flow,$(1),$(2)) -o $(call pnr_results,$(1))/1_2_yosys.v \
	-o $(call pnr_results,$(1))/1_2_yosys.sdc

TILE_RESULTS := $(call pnr_results,mbf_tile)
TOP_RESULTS  := $(call pnr_results,mbf_top)

.PHONY: tile-floorplan tile-global-place tile-place tile-views tile-report tile-redo
.PHONY: top-floorplan top-global-place top-place top-report top-redo

# a stage redone on its own, such as STEP=3_3_place_gp, and the later ones
# by their dates
tile-redo:
	$(call pnr_stage,mbf_tile,$(TILE_NETLIST)) do-$(STEP)
	$(MAKE) -f $(PNR_MAKEFILE) tile-place

top-redo:
	$(call pnr_stage,mbf_top,$(TOP_NETLIST)) do-$(STEP)
	$(MAKE) -f $(PNR_MAKEFILE) top-place

# sizes, with the low end of the growth allowance for the tile, because its
# cells grew by 10% through the clock tree and hold repair in a trial
$(PNR_WORK)/floorplan/mbf_tile.mk: $(TILE_NETLIST) $(PNR_ROOT)/flow/floorplan.py
	mkdir -p $(dir $@)
	$(PYTHON) $(PNR_ROOT)/flow/floorplan.py tile --top mbf_tile --netlist $(TILE_NETLIST) \
		--lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef --margin 10 --growth 0.15 --out $@

$(PNR_WORK)/floorplan/mbf_top.mk: $(TOP_NETLIST) $(TILE_RESULTS)/mbf_tile.lef $(PNR_ROOT)/flow/floorplan.py
	mkdir -p $(dir $@)
	$(PYTHON) $(PNR_ROOT)/flow/floorplan.py top --top mbf_top --netlist $(TOP_NETLIST) \
		--lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef --lef $(TILE_RESULTS)/mbf_tile.lef \
		--lef $(PNR_SRAM)/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
		--lef $(PNR_SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
		--block mbf_tile --margin 20 --out $@

# tile
$(TILE_RESULTS)/1_synth.odb: $(TILE_NETLIST) $(PNR_WORK)/floorplan/mbf_tile.mk
	$(call pnr_flow,mbf_tile,$(TILE_NETLIST)) synth

tile-floorplan: $(TILE_RESULTS)/1_synth.odb
	$(call pnr_stage,mbf_tile,$(TILE_NETLIST)) floorplan

tile-global-place: tile-floorplan
	$(call pnr_stage,mbf_tile,$(TILE_NETLIST)) $(TILE_RESULTS)/3_3_place_gp.odb

tile-place: tile-global-place
	$(call pnr_stage,mbf_tile,$(TILE_NETLIST)) place

# the top's views of the placed tile, one corner a session
tile-views: tile-place
	$(MAKE) -f $(PNR_MAKEFILE) $(TILE_RESULTS)/mbf_tile.lef

$(TILE_RESULTS)/mbf_tile.lef: $(TILE_RESULTS)/3_place.odb
	grep -v set_driving_cell $(TILE_RESULTS)/3_place.sdc > $(TILE_RESULTS)/3_place_views.sdc
	for corner in slow fast; do \
		$(call pnr_stage,mbf_tile,$(TILE_NETLIST)) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_views.tcl \
			RUN_LOG_NAME_STEM=3_9_views_$$corner VIEW_CORNER=$$corner VIEW_SOURCE=3_place \
			VIEW_SDC=$(TILE_RESULTS)/3_place_views.sdc || exit 1; \
	done

tile-report: tile-place
	$(call pnr_stage,mbf_tile,$(TILE_NETLIST)) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_placed.tcl \
		RUN_LOG_NAME_STEM=3_7_report_placed
	QT_QPA_PLATFORM=offscreen $(call pnr_stage,mbf_tile,$(TILE_NETLIST)) run OPENROAD_EXE=$(PNR_DRAW) \
		RUN_SCRIPT=$(PNR_ROOT)/flow/save_image.tcl RUN_LOG_NAME_STEM=3_8_image \
		IMAGE_FILE=$(PNR_ROOT)/doc/images/mbf_tile_placed.png

# top, on the tile's views
$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) $(PNR_WORK)/floorplan/mbf_top.mk
	$(call pnr_flow,mbf_top,$(TOP_NETLIST)) synth

top-floorplan: tile-views $(TOP_RESULTS)/1_synth.odb
	$(call pnr_stage,mbf_top,$(TOP_NETLIST)) floorplan

top-global-place: top-floorplan
	$(call pnr_stage,mbf_top,$(TOP_NETLIST)) $(TOP_RESULTS)/3_3_place_gp.odb

top-place: top-global-place
	$(call pnr_stage,mbf_top,$(TOP_NETLIST)) place

top-report: top-place
	$(call pnr_stage,mbf_top,$(TOP_NETLIST)) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_placed.tcl \
		RUN_LOG_NAME_STEM=3_7_report_placed
	QT_QPA_PLATFORM=offscreen $(call pnr_stage,mbf_top,$(TOP_NETLIST)) run OPENROAD_EXE=$(PNR_DRAW) \
		RUN_SCRIPT=$(PNR_ROOT)/flow/save_image.tcl RUN_LOG_NAME_STEM=3_8_image \
		IMAGE_FILE=$(PNR_ROOT)/doc/images/mbf_top_placed.png

# floorplan and scan checks on a placed stage, 3_place unless CHECK_STAGE names another
CHECK_STAGE ?= 3_place
PNR_CHECK = $(PYTHON) $(PNR_ROOT)/scripts/check_floorplan.py --lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef

.PHONY: tile-check top-check
tile-check:
	rm -f $(TILE_RESULTS)/$(CHECK_STAGE).odb.def
	$(call pnr_stage,mbf_tile,$(TILE_NETLIST)) $(CHECK_STAGE).odb.def
	$(PNR_CHECK) $(TILE_RESULTS)/$(CHECK_STAGE).odb.def --level mbf_tile \
		--config $(PNR_ROOT)/flow/mbf_tile/config.mk --config $(PNR_WORK)/floorplan/mbf_tile.mk

top-check:
	rm -f $(TOP_RESULTS)/$(CHECK_STAGE).odb.def
	$(call pnr_stage,mbf_top,$(TOP_NETLIST)) $(CHECK_STAGE).odb.def
	$(PNR_CHECK) $(TOP_RESULTS)/$(CHECK_STAGE).odb.def --level mbf_top \
		--config $(PNR_ROOT)/flow/mbf_top/config.mk --config $(PNR_WORK)/floorplan/mbf_top.mk \
		--lef $(TILE_RESULTS)/mbf_tile.lef --lef $(PNR_SRAM)/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
		--lef $(PNR_SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
