# layout stages of OpenROAD-flow-scripts, run by laypnr, and pictures by openroad

PNR_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
PNR_ROOT  := $(abspath $(dir $(PNR_MAKEFILE))/..)
FLOW_HOME ?= /opt/orfs/flow
PNR_EXE   ?= /usr/local/bin/laypnr
PNR_DRAW  ?= $(shell command -v openroad)
PNR_WORK  ?= $(PNR_ROOT)/build/flow
PNR_CORES ?= 8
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

# pictures are drawn as PPM and written as PNG of a few colours, which keeps
# them small enough for the documents
pnr_image = mkdir -p $(PNR_WORK)/images && QT_QPA_PLATFORM=offscreen $(call pnr_stage,$(1),$(2)) run \
	OPENROAD_EXE=$(PNR_DRAW) RUN_SCRIPT=$(PNR_ROOT)/flow/save_image.tcl RUN_LOG_NAME_STEM=$(3) \
	IMAGE_SOURCE=$(4) IMAGE_FILE=$(PNR_WORK)/images/$(5).ppm && \
	$(PYTHON) $(PNR_ROOT)/flow/compact_png.py $(PNR_WORK)/images/$(5).ppm $(PNR_ROOT)/doc/images/$(5).png

# The views and SDC that are handed off and committed lose the line in which
# laypnr names itself, so that they stay the same under another tool's name
strip_origin = sed -i '1{/^\(\# \|\/\* \)generated-by: /d}' $(1)

TILE_RESULTS := $(call pnr_results,mbf_tile)
TOP_RESULTS  := $(call pnr_results,mbf_top)

.PHONY: tile-floorplan tile-global-place tile-place tile-cts tile-global-route tile-route tile-eco
.PHONY: tile-final tile-views tile-report tile-report-final tile-redo
.PHONY: top-floorplan top-global-place top-place top-cts top-global-route top-route top-eco
.PHONY: top-final top-report top-report-final top-redo

# a stage redone on its own, such as STEP=4_1_cts, and the later ones by
# their dates up to REDO_UNTIL
REDO_UNTIL ?= final

tile-redo:
	$(call pnr_stage,mbf_tile,$(TILE_NETLIST)) do-$(STEP)
	$(MAKE) -f $(PNR_MAKEFILE) tile-$(REDO_UNTIL)

top-redo:
	$(call pnr_stage,mbf_top,$(TOP_NETLIST)) do-$(STEP)
	$(MAKE) -f $(PNR_MAKEFILE) top-$(REDO_UNTIL)

# sizes. The tile's cells grew by 8.6% over its scan netlist through the tree,
# repair and diodes, so its allowance of 9% lands the final layout near 52%
$(PNR_WORK)/floorplan/mbf_tile.mk: $(TILE_NETLIST) $(PNR_ROOT)/flow/floorplan.py
	mkdir -p $(dir $@)
	$(PYTHON) $(PNR_ROOT)/flow/floorplan.py tile --top mbf_tile --netlist $(TILE_NETLIST) \
		--lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef --margin 10 --growth 0.09 --out $@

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

tile-cts: tile-place
	$(call pnr_stage,mbf_tile,$(TILE_NETLIST)) cts

tile-global-route: tile-cts
	$(call pnr_stage,mbf_tile,$(TILE_NETLIST)) $(TILE_RESULTS)/5_1_grt.odb

tile-route: tile-global-route
	$(call pnr_stage,mbf_tile,$(TILE_NETLIST)) route

# the last timing misses are mended on the routed and filled database, which
# becomes the input of the final stage
tile-eco: tile-route
	$(MAKE) -f $(PNR_MAKEFILE) $(TILE_RESULTS)/5_4_eco.odb

$(TILE_RESULTS)/5_4_eco.odb: $(TILE_RESULTS)/5_3_fillcell.odb $(PNR_ROOT)/flow/eco.tcl
	$(call pnr_stage,mbf_tile,$(TILE_NETLIST)) run RUN_SCRIPT=$(PNR_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $@ $(TILE_RESULTS)/5_route.odb

# the flow's own finish streams the GDS again on every call, which gives a new
# file for an unchanged layout, so the GDS is made here from the DEF's date
tile-final: tile-eco
	$(call pnr_stage,mbf_tile,$(TILE_NETLIST)) $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.sdc
	$(MAKE) -f $(PNR_MAKEFILE) $(TILE_RESULTS)/6_final.gds

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.def
	$(call pnr_stage,mbf_tile,$(TILE_NETLIST)) do-gds

# the top's views of the final tile, one corner a session
tile-views: tile-final
	$(MAKE) -f $(PNR_MAKEFILE) $(TILE_RESULTS)/mbf_tile.lef

$(TILE_RESULTS)/mbf_tile.lef: $(TILE_RESULTS)/6_final.odb $(PNR_ROOT)/flow/write_views.tcl
	grep -v set_driving_cell $(TILE_RESULTS)/6_final.sdc > $(TILE_RESULTS)/6_final_views.sdc
	for corner in slow fast typ; do \
		$(call pnr_stage,mbf_tile,$(TILE_NETLIST)) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_views.tcl \
			RUN_LOG_NAME_STEM=6_9_views_$$corner VIEW_CORNER=$$corner VIEW_SOURCE=6_final \
			VIEW_SDC=$(TILE_RESULTS)/6_final_views.sdc || exit 1; \
	done
	$(call strip_origin,$(TILE_RESULTS)/mbf_tile.lef $(TILE_RESULTS)/mbf_tile_slow.lib $(TILE_RESULTS)/mbf_tile_typ.lib \
		$(TILE_RESULTS)/mbf_tile_fast.lib)

tile-report: tile-place
	$(call pnr_stage,mbf_tile,$(TILE_NETLIST)) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_placed.tcl \
		RUN_LOG_NAME_STEM=3_7_report_placed
	$(call pnr_image,mbf_tile,$(TILE_NETLIST),3_8_image,3_place,mbf_tile_placed)

tile-report-final: tile-final
	$(call pnr_stage,mbf_tile,$(TILE_NETLIST)) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_final.tcl \
		RUN_LOG_NAME_STEM=6_7_report_final
	$(call pnr_image,mbf_tile,$(TILE_NETLIST),6_8_image,6_final,mbf_tile_routed)

# top, on the tile's views
$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) $(PNR_WORK)/floorplan/mbf_top.mk
	$(call pnr_flow,mbf_top,$(TOP_NETLIST)) synth

top-floorplan: tile-views $(TOP_RESULTS)/1_synth.odb
	$(call pnr_stage,mbf_top,$(TOP_NETLIST)) floorplan

top-global-place: top-floorplan
	$(call pnr_stage,mbf_top,$(TOP_NETLIST)) $(TOP_RESULTS)/3_3_place_gp.odb

top-place: top-global-place
	$(call pnr_stage,mbf_top,$(TOP_NETLIST)) place

top-cts: top-place
	$(call pnr_stage,mbf_top,$(TOP_NETLIST)) cts

top-global-route: top-cts
	$(call pnr_stage,mbf_top,$(TOP_NETLIST)) $(TOP_RESULTS)/5_1_grt.odb

top-route: top-global-route
	$(call pnr_stage,mbf_top,$(TOP_NETLIST)) route

top-eco: top-route
	$(MAKE) -f $(PNR_MAKEFILE) $(TOP_RESULTS)/5_4_eco.odb

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(PNR_ROOT)/flow/eco.tcl
	$(call pnr_stage,mbf_top,$(TOP_NETLIST)) run RUN_SCRIPT=$(PNR_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $@ $(TOP_RESULTS)/5_route.odb

top-final: top-eco
	$(call pnr_stage,mbf_top,$(TOP_NETLIST)) $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc
	$(MAKE) -f $(PNR_MAKEFILE) $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.gds
	$(call pnr_stage,mbf_top,$(TOP_NETLIST)) do-gds

# the top's views for the chip, one corner a session like the tile's
.PHONY: top-views
top-views: top-final
	$(MAKE) -f $(PNR_MAKEFILE) $(TOP_RESULTS)/mbf_top.lef

$(TOP_RESULTS)/mbf_top.lef: $(TOP_RESULTS)/6_final.odb $(PNR_ROOT)/flow/write_views.tcl
	grep -v set_driving_cell $(TOP_RESULTS)/6_final.sdc > $(TOP_RESULTS)/6_final_views.sdc
	for corner in slow fast typ; do \
		$(call pnr_stage,mbf_top,$(TOP_NETLIST)) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_views.tcl \
			RUN_LOG_NAME_STEM=6_9_views_$$corner VIEW_CORNER=$$corner VIEW_SOURCE=6_final \
			VIEW_SDC=$(TOP_RESULTS)/6_final_views.sdc || exit 1; \
	done
	$(call strip_origin,$(TOP_RESULTS)/mbf_top.lef $(TOP_RESULTS)/mbf_top_slow.lib $(TOP_RESULTS)/mbf_top_typ.lib \
		$(TOP_RESULTS)/mbf_top_fast.lib)

top-report: top-place
	$(call pnr_stage,mbf_top,$(TOP_NETLIST)) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_placed.tcl \
		RUN_LOG_NAME_STEM=3_7_report_placed
	$(call pnr_image,mbf_top,$(TOP_NETLIST),3_8_image,3_place,mbf_top_placed)

top-report-final: top-final
	$(call pnr_stage,mbf_top,$(TOP_NETLIST)) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_final.tcl \
		RUN_LOG_NAME_STEM=6_7_report_final
	$(call pnr_image,mbf_top,$(TOP_NETLIST),6_8_image,6_final,mbf_top_routed)

# floorplan and scan checks on a placed stage, 3_place unless CHECK_STAGE names
# another, with the final utilization band on 6_final
CHECK_STAGE ?= 3_place
PNR_CHECK = $(PYTHON) $(PNR_ROOT)/scripts/check_floorplan.py --lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(if $(filter 6_%,$(CHECK_STAGE)),--stage final)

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

# netlists of the final layouts for the hand-off, the final one and one for
# simulation. A failed session must leave no netlist that make would take as
# current, so its outputs are removed
TILE_HANDOFF_NETLISTS := $(TILE_RESULTS)/mbf_tile_final.v $(TILE_RESULTS)/mbf_tile_sim.v \
	$(TILE_RESULTS)/mbf_tile_supply.v
TOP_HANDOFF_NETLISTS  := $(TOP_RESULTS)/mbf_top_final.v $(TOP_RESULTS)/mbf_top_sim.v $(TOP_RESULTS)/mbf_top_supply.v


$(TILE_HANDOFF_NETLISTS) &: $(TILE_RESULTS)/6_final.odb $(PNR_ROOT)/flow/write_netlists.tcl
	$(call pnr_stage,mbf_tile,$(TILE_NETLIST)) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_netlists.tcl \
		RUN_LOG_NAME_STEM=6_10_netlists || { rm -f $(TILE_HANDOFF_NETLISTS); exit 1; }

$(TOP_HANDOFF_NETLISTS) &: $(TOP_RESULTS)/6_final.odb $(PNR_ROOT)/flow/write_netlists.tcl
	$(call pnr_stage,mbf_top,$(TOP_NETLIST)) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_netlists.tcl \
		RUN_LOG_NAME_STEM=6_10_netlists || { rm -f $(TOP_HANDOFF_NETLISTS); exit 1; }

# the hand-off SDC of each mode, written by laypnr from the final layout at
# the slow corner once the views and their parasitics exist
TILE_HANDOFF_SDC := $(TILE_RESULTS)/mbf_tile.func.sdc $(TILE_RESULTS)/mbf_tile.shift.sdc
TOP_HANDOFF_SDC  := $(TOP_RESULTS)/mbf_top.func.sdc $(TOP_RESULTS)/mbf_top.shift.sdc

$(TILE_RESULTS)/mbf_tile.%.sdc: $(TILE_RESULTS)/mbf_tile.lef $(PNR_ROOT)/constraints/mbf_tile.%.sdc \
		$(PNR_ROOT)/flow/write_sdc.tcl
	$(call pnr_stage,mbf_tile,$(TILE_NETLIST)) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_sdc.tcl \
		RUN_LOG_NAME_STEM=6_11_sdc_$* MODE=$* MODE_SDC=$(PNR_ROOT)/constraints/mbf_tile.$*.sdc || { rm -f $@; exit 1; }
	$(call strip_origin,$@)

$(TOP_RESULTS)/mbf_top.%.sdc: $(TOP_RESULTS)/mbf_top.lef $(PNR_ROOT)/constraints/mbf_top.%.sdc \
		$(PNR_ROOT)/flow/write_sdc.tcl
	$(call pnr_stage,mbf_top,$(TOP_NETLIST)) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_sdc.tcl \
		RUN_LOG_NAME_STEM=6_11_sdc_$* MODE=$* MODE_SDC=$(PNR_ROOT)/constraints/mbf_top.$*.sdc || { rm -f $@; exit 1; }
	$(call strip_origin,$@)

# everything of a level that is handed off besides its GDS and views
.PHONY: tile-handoff top-handoff
tile-handoff: tile-views
	$(MAKE) -f $(PNR_MAKEFILE) $(TILE_HANDOFF_NETLISTS) $(TILE_HANDOFF_SDC)

top-handoff: top-views
	$(MAKE) -f $(PNR_MAKEFILE) $(TOP_HANDOFF_NETLISTS) $(TOP_HANDOFF_SDC)

# ECO 1 (WORDS_DROPPED) on the routed top of release 1.0, as the flow variant
# eco1: the cones of the changed registers from the patched RTL's synthesis,
# then the flow's own final stages, views, netlists and SDC
ECO1_NETLIST := $(PNR_ROOT)/build/eco1/synth/mbf_top/synth.v
ECO1_RESULTS := $(PNR_WORK)/results/ihp-sg13g2/mbf_top/eco1
eco1_flow = $(call pnr_flow,mbf_top,$(ECO1_NETLIST)) FLOW_VARIANT=eco1

.PHONY: eco1-route eco1-final eco1-views eco1-handoff eco1-report-final eco1-image

$(ECO1_RESULTS)/eco1_cones.tcl: $(ECO1_NETLIST) $(PNR_ROOT)/flow/mbf_top_eco1/registers.txt \
		$(PNR_ROOT)/scripts/eco_cones.py $(TILE_RESULTS)/mbf_tile.lef
	mkdir -p $(@D)
	$(PYTHON) $(PNR_ROOT)/scripts/eco_cones.py --netlist $(ECO1_NETLIST) \
		--registers $(PNR_ROOT)/flow/mbf_top_eco1/registers.txt --out $@ \
		--lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef --lef $(TILE_RESULTS)/mbf_tile.lef \
		--lef $(PNR_SRAM)/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef --lef $(PNR_SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef

$(ECO1_RESULTS)/5_route.odb: $(TOP_RESULTS)/6_final.odb $(ECO1_RESULTS)/eco1_cones.tcl $(PNR_ROOT)/flow/mbf_top_eco1/eco.tcl
	cp $(TOP_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	$(eco1_flow) run RUN_SCRIPT=$(PNR_ROOT)/flow/mbf_top_eco1/eco.tcl RUN_LOG_NAME_STEM=5_eco1 \
		ECO_START_ODB=../base/6_final.odb ECO_START_SDC=../base/6_final.sdc \
		ECO_CONES=$(ECO1_RESULTS)/eco1_cones.tcl || { rm -f $@; exit 1; }

eco1-route: $(ECO1_RESULTS)/5_route.odb

# the flow's fill, final report and GDS, as after its own routing
$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/5_route.odb
	$(eco1_flow) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds
	$(eco1_flow) do-gds

eco1-final: $(ECO1_RESULTS)/6_final.gds

$(ECO1_RESULTS)/mbf_top.lef: $(ECO1_RESULTS)/6_final.odb $(PNR_ROOT)/flow/write_views.tcl
	grep -v set_driving_cell $(ECO1_RESULTS)/6_final.sdc > $(ECO1_RESULTS)/6_final_views.sdc
	for corner in slow fast typ; do \
		$(eco1_flow) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_views.tcl \
			RUN_LOG_NAME_STEM=6_9_views_$$corner VIEW_CORNER=$$corner VIEW_SOURCE=6_final \
			VIEW_SDC=$(ECO1_RESULTS)/6_final_views.sdc || exit 1; \
	done
	$(call strip_origin,$(ECO1_RESULTS)/mbf_top.lef $(ECO1_RESULTS)/mbf_top_slow.lib $(ECO1_RESULTS)/mbf_top_typ.lib \
		$(ECO1_RESULTS)/mbf_top_fast.lib)

eco1-views: $(ECO1_RESULTS)/mbf_top.lef

ECO1_HANDOFF_NETLISTS := $(ECO1_RESULTS)/mbf_top_final.v $(ECO1_RESULTS)/mbf_top_sim.v $(ECO1_RESULTS)/mbf_top_supply.v
ECO1_HANDOFF_SDC := $(ECO1_RESULTS)/mbf_top.func.sdc $(ECO1_RESULTS)/mbf_top.shift.sdc

$(ECO1_HANDOFF_NETLISTS) &: $(ECO1_RESULTS)/6_final.odb $(PNR_ROOT)/flow/write_netlists.tcl
	$(eco1_flow) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_netlists.tcl \
		RUN_LOG_NAME_STEM=6_10_netlists || { rm -f $(ECO1_HANDOFF_NETLISTS); exit 1; }

$(ECO1_RESULTS)/mbf_top.%.sdc: $(ECO1_RESULTS)/mbf_top.lef $(PNR_ROOT)/constraints/mbf_top.%.sdc \
		$(PNR_ROOT)/flow/write_sdc.tcl
	$(eco1_flow) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_sdc.tcl \
		RUN_LOG_NAME_STEM=6_11_sdc_$* MODE=$* MODE_SDC=$(PNR_ROOT)/constraints/mbf_top.$*.sdc || { rm -f $@; exit 1; }
	$(call strip_origin,$@)

eco1-handoff: eco1-views
	$(MAKE) -f $(PNR_MAKEFILE) $(ECO1_HANDOFF_NETLISTS) $(ECO1_HANDOFF_SDC)

eco1-report-final: eco1-final
	$(eco1_flow) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_final.tcl RUN_LOG_NAME_STEM=6_7_report_final
	$(call pnr_image,mbf_top,$(ECO1_NETLIST),6_8_image,6_final,mbf_top_eco1_routed) FLOW_VARIANT=eco1

# the ECO's added cells marked on the final top, around the place where they stand
eco1-image: eco1-final
	mkdir -p $(PNR_WORK)/images
	QT_QPA_PLATFORM=offscreen $(eco1_flow) run OPENROAD_EXE=$(PNR_DRAW) \
		RUN_SCRIPT=$(PNR_ROOT)/flow/mbf_top_eco1/image.tcl RUN_LOG_NAME_STEM=6_8_image_eco1 \
		ECO_CHANGES=$(ECO1_RESULTS)/eco1_changes.txt IMAGE_FILE=$(PNR_WORK)/images/mbf_top_eco1_cells.ppm
	$(PYTHON) $(PNR_ROOT)/flow/compact_png.py $(PNR_WORK)/images/mbf_top_eco1_cells.ppm \
		$(PNR_ROOT)/doc/images/mbf_top_eco1_cells.png

# ECO 2 (antenna margin) on the routed top of release 1.1, as the flow variant
# eco2: bridges on the nets near the antenna limits, then the flow's own final
# stages, views, netlists and SDC
ECO2_RESULTS := $(PNR_WORK)/results/ihp-sg13g2/mbf_top/eco2
ECO2_NETS := $(PNR_ROOT)/flow/mbf_top_eco2/nets.txt
eco2_flow = $(call pnr_flow,mbf_top,$(ECO1_NETLIST)) FLOW_VARIANT=eco2

.PHONY: eco2-route eco2-final eco2-views eco2-handoff eco2-image

$(ECO2_RESULTS)/5_route.odb: $(ECO1_RESULTS)/6_final.odb $(PNR_ROOT)/flow/mbf_top_eco2/eco.tcl
	mkdir -p $(@D)
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_route.sdc
	$(eco2_flow) run RUN_SCRIPT=$(PNR_ROOT)/flow/mbf_top_eco2/eco.tcl RUN_LOG_NAME_STEM=5_eco2 \
		ECO_START_ODB=../eco1/6_final.odb ECO_START_SDC=../eco1/6_final.sdc || { rm -f $@; exit 1; }

eco2-route: $(ECO2_RESULTS)/5_route.odb

# the flow's fill, final report and GDS, as after its own routing
$(ECO2_RESULTS)/6_final.odb: $(ECO2_RESULTS)/5_route.odb
	$(eco2_flow) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds
	$(eco2_flow) do-gds

eco2-final: $(ECO2_RESULTS)/6_final.gds

$(ECO2_RESULTS)/mbf_top.lef: $(ECO2_RESULTS)/6_final.odb $(PNR_ROOT)/flow/write_views.tcl
	grep -v set_driving_cell $(ECO2_RESULTS)/6_final.sdc > $(ECO2_RESULTS)/6_final_views.sdc
	for corner in slow fast typ; do \
		$(eco2_flow) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_views.tcl \
			RUN_LOG_NAME_STEM=6_9_views_$$corner VIEW_CORNER=$$corner VIEW_SOURCE=6_final \
			VIEW_SDC=$(ECO2_RESULTS)/6_final_views.sdc || exit 1; \
	done
	$(call strip_origin,$(ECO2_RESULTS)/mbf_top.lef $(ECO2_RESULTS)/mbf_top_slow.lib $(ECO2_RESULTS)/mbf_top_typ.lib \
		$(ECO2_RESULTS)/mbf_top_fast.lib)

eco2-views: $(ECO2_RESULTS)/mbf_top.lef

ECO2_HANDOFF_NETLISTS := $(ECO2_RESULTS)/mbf_top_final.v $(ECO2_RESULTS)/mbf_top_sim.v $(ECO2_RESULTS)/mbf_top_supply.v
ECO2_HANDOFF_SDC := $(ECO2_RESULTS)/mbf_top.func.sdc $(ECO2_RESULTS)/mbf_top.shift.sdc

$(ECO2_HANDOFF_NETLISTS) &: $(ECO2_RESULTS)/6_final.odb $(PNR_ROOT)/flow/write_netlists.tcl
	$(eco2_flow) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_netlists.tcl \
		RUN_LOG_NAME_STEM=6_10_netlists || { rm -f $(ECO2_HANDOFF_NETLISTS); exit 1; }

$(ECO2_RESULTS)/mbf_top.%.sdc: $(ECO2_RESULTS)/mbf_top.lef $(PNR_ROOT)/constraints/mbf_top.%.sdc \
		$(PNR_ROOT)/flow/write_sdc.tcl
	$(eco2_flow) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_sdc.tcl \
		RUN_LOG_NAME_STEM=6_11_sdc_$* MODE=$* MODE_SDC=$(PNR_ROOT)/constraints/mbf_top.$*.sdc || { rm -f $@; exit 1; }
	$(call strip_origin,$@)

eco2-handoff: eco2-views
	$(MAKE) -f $(PNR_MAKEFILE) $(ECO2_HANDOFF_NETLISTS) $(ECO2_HANDOFF_SDC)

# the nets that the ECO routed again marked on the final top
eco2-image: eco2-final
	mkdir -p $(PNR_WORK)/images
	QT_QPA_PLATFORM=offscreen $(eco2_flow) run OPENROAD_EXE=$(PNR_DRAW) \
		RUN_SCRIPT=$(PNR_ROOT)/flow/mbf_top_eco2/image.tcl RUN_LOG_NAME_STEM=6_8_image_eco2 \
		ECO_NETS=$(ECO2_NETS) IMAGE_FILE=$(PNR_WORK)/images/mbf_top_eco2_nets.ppm
	$(PYTHON) $(PNR_ROOT)/flow/compact_png.py $(PNR_WORK)/images/mbf_top_eco2_nets.ppm \
		$(PNR_ROOT)/doc/images/mbf_top_eco2_nets.png

# SDF of a final layout at each corner, LEVEL/VARIANT/LEVEL_CORNER.sdf for any
# level and flow variant, with the variant's own configuration where it has one (the 120 MHz grade's for its
# variant g120), from the SPEF that its views were written from and
# its hand-off SDC, one corner a session like the views. The header's optional
# VENDOR and PROGRAM entries name laypnr, so they are dropped, as the views
# drop their first line.
PNR_RESULTS_ROOT := $(PNR_WORK)/results/ihp-sg13g2
sdf_level = $(word 1,$(subst /, ,$*))
sdf_variant = $(word 2,$(subst /, ,$*))
sdf_config = $(if $(filter g120,$(sdf_variant)),$(sdf_level)_120,$(if $(wildcard \
	$(PNR_ROOT)/flow/$(sdf_level)_$(sdf_variant)/config.mk),$(sdf_level)_$(sdf_variant),$(sdf_level)))

$(PNR_RESULTS_ROOT)/%_slow.sdf $(PNR_RESULTS_ROOT)/%_typ.sdf $(PNR_RESULTS_ROOT)/%_fast.sdf &: \
		$(PNR_RESULTS_ROOT)/%_slow.spef $(PNR_RESULTS_ROOT)/%_typ.spef $(PNR_RESULTS_ROOT)/%_fast.spef \
		$(PNR_RESULTS_ROOT)/%.func.sdc $(PNR_ROOT)/flow/write_sdf.tcl
	for corner in slow typ fast; do \
		$(call pnr_flow,$(sdf_config),$(PNR_ROOT)/build/synth/$(sdf_level)/synth.v) \
			FLOW_VARIANT=$(sdf_variant) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_sdf.tcl \
			RUN_LOG_NAME_STEM=6_12_sdf_$$corner SDF_CORNER=$$corner || { rm -f $(PNR_RESULTS_ROOT)/$*_*.sdf; exit 1; }; \
	done
	for corner in slow typ fast; do \
		sed -i -e '/^ *(VENDOR /d' -e '/^ *(PROGRAM /d' $(PNR_RESULTS_ROOT)/$*_$$corner.sdf || exit 1; \
		! grep -n -m 1 -i laypnr $(PNR_RESULTS_ROOT)/$*_$$corner.sdf || { rm -f $(PNR_RESULTS_ROOT)/$*_*.sdf; exit 1; }; \
	done

# Release 1.3's low-power tile, as the flow variant lp of the tile on its own
# netlist. The floorplan is release 1.0's, from the tile's first netlist.
LP_NETLIST := $(PNR_ROOT)/build/lp/synth/mbf_tile/synth.v
LP_RESULTS := $(PNR_WORK)/results/ihp-sg13g2/mbf_tile/lp
lp_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PNR_ROOT)/flow/mbf_tile_lp/config.mk WORK_HOME=$(PNR_WORK) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) SYNTH_NETLIST_FILES=$(LP_NETLIST) FLOW_VARIANT=lp
lp_stage = $(lp_flow) -o $(LP_RESULTS)/1_2_yosys.v -o $(LP_RESULTS)/1_2_yosys.sdc

.PHONY: lp-floorplan lp-place lp-cts lp-global-route lp-route lp-eco lp-final lp-views lp-handoff
.PHONY: lp-report lp-report-final lp-redo

$(LP_RESULTS)/1_synth.odb: $(LP_NETLIST) $(PNR_WORK)/floorplan/mbf_tile.mk
	$(lp_flow) synth

lp-floorplan: $(LP_RESULTS)/1_synth.odb
	$(lp_stage) floorplan

lp-place: lp-floorplan
	$(lp_stage) place

lp-cts: lp-place
	$(lp_stage) cts

lp-global-route: lp-cts
	$(lp_stage) $(LP_RESULTS)/5_1_grt.odb

lp-route: lp-global-route
	$(lp_stage) route

lp-redo:
	$(lp_stage) do-$(STEP)
	$(MAKE) -f $(PNR_MAKEFILE) lp-$(REDO_UNTIL)

lp-eco: lp-route
	$(MAKE) -f $(PNR_MAKEFILE) $(LP_RESULTS)/5_4_eco.odb

$(LP_RESULTS)/5_4_eco.odb: $(LP_RESULTS)/5_3_fillcell.odb $(PNR_ROOT)/flow/eco.tcl
	$(lp_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $@ $(LP_RESULTS)/5_route.odb

lp-final: lp-eco
	$(lp_stage) $(LP_RESULTS)/6_final.v $(LP_RESULTS)/6_final.sdc
	$(MAKE) -f $(PNR_MAKEFILE) $(LP_RESULTS)/6_final.gds

$(LP_RESULTS)/6_final.gds: $(LP_RESULTS)/6_final.def
	$(lp_stage) do-gds

lp-views: lp-final
	$(MAKE) -f $(PNR_MAKEFILE) $(LP_RESULTS)/mbf_tile.lef

# Views, SPEF and SDF of the low-power tile and of the top over it read a SPEF
# that openroad extracts from the DEF, because laypnr's extraction of the same
# DEF held 3.7% more wire capacitance than sign-off's.
$(LP_RESULTS)/mbf_tile.lef: $(LP_RESULTS)/6_final.odb $(PNR_ROOT)/flow/write_views.tcl $(PNR_ROOT)/flow/extract_spef.tcl
	grep -v set_driving_cell $(LP_RESULTS)/6_final.sdc > $(LP_RESULTS)/6_final_views.sdc
	$(lp_stage) run OPENROAD_EXE=$(PNR_DRAW) RUN_SCRIPT=$(PNR_ROOT)/flow/extract_spef.tcl RUN_LOG_NAME_STEM=6_9_extract
	for corner in slow fast typ; do \
		$(lp_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_views.tcl \
			RUN_LOG_NAME_STEM=6_9_views_$$corner VIEW_CORNER=$$corner VIEW_SOURCE=6_final \
			VIEW_SDC=$(LP_RESULTS)/6_final_views.sdc VIEW_SPEF_GIVEN=1 || exit 1; \
	done
	$(call strip_origin,$(LP_RESULTS)/mbf_tile.lef $(LP_RESULTS)/mbf_tile_slow.lib $(LP_RESULTS)/mbf_tile_typ.lib \
		$(LP_RESULTS)/mbf_tile_fast.lib)

LP_HANDOFF_NETLISTS := $(LP_RESULTS)/mbf_tile_final.v $(LP_RESULTS)/mbf_tile_sim.v $(LP_RESULTS)/mbf_tile_supply.v

$(LP_HANDOFF_NETLISTS) &: $(LP_RESULTS)/6_final.odb $(PNR_ROOT)/flow/write_netlists.tcl
	$(lp_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_netlists.tcl \
		RUN_LOG_NAME_STEM=6_10_netlists || { rm -f $(LP_HANDOFF_NETLISTS); exit 1; }

$(LP_RESULTS)/mbf_tile.%.sdc: $(LP_RESULTS)/mbf_tile.lef $(PNR_ROOT)/constraints/mbf_tile.%.sdc \
		$(PNR_ROOT)/flow/write_sdc.tcl
	$(lp_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_sdc.tcl \
		RUN_LOG_NAME_STEM=6_11_sdc_$* MODE=$* MODE_SDC=$(PNR_ROOT)/constraints/mbf_tile.$*.sdc || { rm -f $@; exit 1; }
	$(call strip_origin,$@)

lp-handoff: lp-views
	$(MAKE) -f $(PNR_MAKEFILE) $(LP_HANDOFF_NETLISTS) $(LP_RESULTS)/mbf_tile.func.sdc $(LP_RESULTS)/mbf_tile.shift.sdc

lp-report: lp-place
	$(lp_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_7_report_placed

lp-report-final: lp-final
	$(lp_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_final.tcl RUN_LOG_NAME_STEM=6_7_report_final
	mkdir -p $(PNR_WORK)/images && QT_QPA_PLATFORM=offscreen $(lp_stage) run OPENROAD_EXE=$(PNR_DRAW) \
		RUN_SCRIPT=$(PNR_ROOT)/flow/save_image.tcl RUN_LOG_NAME_STEM=6_8_image IMAGE_SOURCE=6_final \
		IMAGE_FILE=$(PNR_WORK)/images/mbf_tile_lp_routed.ppm && \
	$(PYTHON) $(PNR_ROOT)/flow/compact_png.py $(PNR_WORK)/images/mbf_tile_lp_routed.ppm \
		$(PNR_ROOT)/doc/images/mbf_tile_lp_routed.png

# The top of release 1.3: release 1.2's routed top (ECO 2) read again over the
# low-power tile's views, as the flow variant lp of the top, then the flow's
# own final stages, views, netlists and SDC
LPTOP_RESULTS := $(PNR_WORK)/results/ihp-sg13g2/mbf_top/lp
lptop_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PNR_ROOT)/flow/mbf_top_lp/config.mk WORK_HOME=$(PNR_WORK) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) SYNTH_NETLIST_FILES=$(ECO1_NETLIST) FLOW_VARIANT=lp

.PHONY: lptop-final lptop-views lptop-handoff lptop-report-final

$(LPTOP_RESULTS)/5_route.odb: $(ECO2_RESULTS)/6_final.def $(LP_RESULTS)/mbf_tile.lef $(PNR_ROOT)/flow/mbf_top_lp/start.tcl
	mkdir -p $(@D)
	cp $(ECO2_RESULTS)/6_final.sdc $(LPTOP_RESULTS)/5_route.sdc
	$(lptop_flow) run RUN_SCRIPT=$(PNR_ROOT)/flow/mbf_top_lp/start.tcl RUN_LOG_NAME_STEM=5_lp \
		TOP_START_DEF=$(ECO2_RESULTS)/6_final.def || { rm -f $@; exit 1; }

$(LPTOP_RESULTS)/6_final.odb: $(LPTOP_RESULTS)/5_route.odb
	$(lptop_flow) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(LPTOP_RESULTS)/6_final.gds: $(LPTOP_RESULTS)/6_final.odb $(LP_RESULTS)/6_final.gds
	$(lptop_flow) do-gds

lptop-final: $(LPTOP_RESULTS)/6_final.gds

$(LPTOP_RESULTS)/mbf_top.lef: $(LPTOP_RESULTS)/6_final.odb $(PNR_ROOT)/flow/write_views.tcl $(PNR_ROOT)/flow/extract_spef.tcl
	grep -v set_driving_cell $(LPTOP_RESULTS)/6_final.sdc > $(LPTOP_RESULTS)/6_final_views.sdc
	$(lptop_flow) run OPENROAD_EXE=$(PNR_DRAW) RUN_SCRIPT=$(PNR_ROOT)/flow/extract_spef.tcl RUN_LOG_NAME_STEM=6_9_extract
	for corner in slow fast typ; do \
		$(lptop_flow) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_views.tcl \
			RUN_LOG_NAME_STEM=6_9_views_$$corner VIEW_CORNER=$$corner VIEW_SOURCE=6_final \
			VIEW_SDC=$(LPTOP_RESULTS)/6_final_views.sdc VIEW_SPEF_GIVEN=1 || exit 1; \
	done
	$(call strip_origin,$(LPTOP_RESULTS)/mbf_top.lef $(LPTOP_RESULTS)/mbf_top_slow.lib $(LPTOP_RESULTS)/mbf_top_typ.lib \
		$(LPTOP_RESULTS)/mbf_top_fast.lib)

lptop-views: $(LPTOP_RESULTS)/mbf_top.lef

LPTOP_HANDOFF_NETLISTS := $(LPTOP_RESULTS)/mbf_top_final.v $(LPTOP_RESULTS)/mbf_top_sim.v $(LPTOP_RESULTS)/mbf_top_supply.v
LPTOP_HANDOFF_SDC := $(LPTOP_RESULTS)/mbf_top.func.sdc $(LPTOP_RESULTS)/mbf_top.shift.sdc

$(LPTOP_HANDOFF_NETLISTS) &: $(LPTOP_RESULTS)/6_final.odb $(PNR_ROOT)/flow/write_netlists.tcl
	$(lptop_flow) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_netlists.tcl \
		RUN_LOG_NAME_STEM=6_10_netlists || { rm -f $(LPTOP_HANDOFF_NETLISTS); exit 1; }

$(LPTOP_RESULTS)/mbf_top.%.sdc: $(LPTOP_RESULTS)/mbf_top.lef $(PNR_ROOT)/constraints/mbf_top.%.sdc \
		$(PNR_ROOT)/flow/write_sdc.tcl
	$(lptop_flow) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_sdc.tcl \
		RUN_LOG_NAME_STEM=6_11_sdc_$* MODE=$* MODE_SDC=$(PNR_ROOT)/constraints/mbf_top.$*.sdc || { rm -f $@; exit 1; }
	$(call strip_origin,$@)

lptop-handoff: lptop-views
	$(MAKE) -f $(PNR_MAKEFILE) $(LPTOP_HANDOFF_NETLISTS) $(LPTOP_HANDOFF_SDC)

lptop-report-final: lptop-final
	$(lptop_flow) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_final.tcl RUN_LOG_NAME_STEM=6_7_report_final

# ECO 3 (the reset networks) on the routed top of release 1.3, as the flow
# variant eco3 over the low-power tile, then the flow's own final stages,
# views, netlists and SDC
ECO3_RESULTS := $(PNR_WORK)/results/ihp-sg13g2/mbf_top/eco3
eco3_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PNR_ROOT)/flow/mbf_top_eco3/config.mk WORK_HOME=$(PNR_WORK) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) SYNTH_NETLIST_FILES=$(ECO1_NETLIST) FLOW_VARIANT=eco3

.PHONY: eco3-route eco3-final eco3-views eco3-handoff eco3-report-final eco3-image

$(ECO3_RESULTS)/5_route.odb: $(LPTOP_RESULTS)/6_final.odb $(PNR_ROOT)/flow/mbf_top_eco3/eco.tcl \
		$(PNR_ROOT)/flow/mbf_top_eco3/config.mk
	mkdir -p $(@D)
	cp $(LPTOP_RESULTS)/6_final.sdc $(ECO3_RESULTS)/5_route.sdc
	$(eco3_flow) run RUN_SCRIPT=$(PNR_ROOT)/flow/mbf_top_eco3/eco.tcl RUN_LOG_NAME_STEM=5_eco3 \
		ECO_START_ODB=../lp/6_final.odb ECO_START_SDC=../lp/6_final.sdc || { rm -f $@; exit 1; }

eco3-route: $(ECO3_RESULTS)/5_route.odb

$(ECO3_RESULTS)/6_final.odb: $(ECO3_RESULTS)/5_route.odb
	$(eco3_flow) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(ECO3_RESULTS)/6_final.gds: $(ECO3_RESULTS)/6_final.odb $(LP_RESULTS)/6_final.gds
	$(eco3_flow) do-gds

eco3-final: $(ECO3_RESULTS)/6_final.gds

$(ECO3_RESULTS)/mbf_top.lef: $(ECO3_RESULTS)/6_final.odb $(PNR_ROOT)/flow/write_views.tcl $(PNR_ROOT)/flow/extract_spef.tcl
	grep -v set_driving_cell $(ECO3_RESULTS)/6_final.sdc > $(ECO3_RESULTS)/6_final_views.sdc
	$(eco3_flow) run OPENROAD_EXE=$(PNR_DRAW) RUN_SCRIPT=$(PNR_ROOT)/flow/extract_spef.tcl RUN_LOG_NAME_STEM=6_9_extract
	for corner in slow fast typ; do \
		$(eco3_flow) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_views.tcl \
			RUN_LOG_NAME_STEM=6_9_views_$$corner VIEW_CORNER=$$corner VIEW_SOURCE=6_final \
			VIEW_SDC=$(ECO3_RESULTS)/6_final_views.sdc VIEW_SPEF_GIVEN=1 || exit 1; \
	done
	$(call strip_origin,$(ECO3_RESULTS)/mbf_top.lef $(ECO3_RESULTS)/mbf_top_slow.lib $(ECO3_RESULTS)/mbf_top_typ.lib \
		$(ECO3_RESULTS)/mbf_top_fast.lib)

eco3-views: $(ECO3_RESULTS)/mbf_top.lef

ECO3_HANDOFF_NETLISTS := $(ECO3_RESULTS)/mbf_top_final.v $(ECO3_RESULTS)/mbf_top_sim.v $(ECO3_RESULTS)/mbf_top_supply.v
ECO3_HANDOFF_SDC := $(ECO3_RESULTS)/mbf_top.func.sdc $(ECO3_RESULTS)/mbf_top.shift.sdc

$(ECO3_HANDOFF_NETLISTS) &: $(ECO3_RESULTS)/6_final.odb $(PNR_ROOT)/flow/write_netlists.tcl
	$(eco3_flow) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_netlists.tcl \
		RUN_LOG_NAME_STEM=6_10_netlists || { rm -f $(ECO3_HANDOFF_NETLISTS); exit 1; }

$(ECO3_RESULTS)/mbf_top.%.sdc: $(ECO3_RESULTS)/mbf_top.lef $(PNR_ROOT)/constraints/mbf_top.%.sdc \
		$(PNR_ROOT)/flow/write_sdc.tcl
	$(eco3_flow) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_sdc.tcl \
		RUN_LOG_NAME_STEM=6_11_sdc_$* MODE=$* MODE_SDC=$(PNR_ROOT)/constraints/mbf_top.$*.sdc || { rm -f $@; exit 1; }
	$(call strip_origin,$@)

eco3-handoff: eco3-views
	$(MAKE) -f $(PNR_MAKEFILE) $(ECO3_HANDOFF_NETLISTS) $(ECO3_HANDOFF_SDC)

eco3-report-final: eco3-final
	$(eco3_flow) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_final.tcl RUN_LOG_NAME_STEM=6_7_report_final

# the nets that the ECO routed again, the new reset trees among them, on the final top
eco3-image: eco3-final
	mkdir -p $(PNR_WORK)/images
	QT_QPA_PLATFORM=offscreen $(eco3_flow) run OPENROAD_EXE=$(PNR_DRAW) \
		RUN_SCRIPT=$(PNR_ROOT)/flow/mbf_top_eco3/image.tcl RUN_LOG_NAME_STEM=6_8_image_eco3 \
		ECO_CHANGES=$(ECO3_RESULTS)/eco3_changes.txt IMAGE_FILE=$(PNR_WORK)/images/mbf_top_eco3_resets.ppm
	$(PYTHON) $(PNR_ROOT)/flow/compact_png.py $(PNR_WORK)/images/mbf_top_eco3_resets.ppm \
		$(PNR_ROOT)/doc/images/mbf_top_eco3_resets.png

# The 120 MHz grade: its tile and its top, each as the flow variant g120 of
# its level on the grade's configuration. G120_RTL=r14 lays out release 1.4's
# RTL synthesized for the grade instead, as the variant r14, with its top over
# release 1.4's tile.
G120_RTL ?= g120
G120_TILE_NETLIST = $(PNR_ROOT)/build/$(G120_RTL)/synth/mbf_tile/synth.v
G120_TOP_NETLIST = $(PNR_ROOT)/build/$(G120_RTL)/synth/mbf_top/synth.v
G120_TILE_RESULTS = $(PNR_WORK)/results/ihp-sg13g2/mbf_tile/$(G120_RTL)
G120_TOP_RESULTS = $(PNR_WORK)/results/ihp-sg13g2/mbf_top/$(G120_RTL)
G120_TILE_VIEWS = $(if $(filter r14,$(G120_RTL)),$(LP_RESULTS),$(G120_TILE_RESULTS))
g120tile_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PNR_ROOT)/flow/mbf_tile_120/config.mk WORK_HOME=$(PNR_WORK) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) SYNTH_NETLIST_FILES=$(G120_TILE_NETLIST) FLOW_VARIANT=$(G120_RTL)
g120tile_stage = $(g120tile_flow) -o $(G120_TILE_RESULTS)/1_2_yosys.v -o $(G120_TILE_RESULTS)/1_2_yosys.sdc
g120top_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PNR_ROOT)/flow/mbf_top_120/config.mk WORK_HOME=$(PNR_WORK) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) SYNTH_NETLIST_FILES=$(G120_TOP_NETLIST) FLOW_VARIANT=$(G120_RTL) \
	G120_TILE_VIEWS=$(G120_TILE_VIEWS)
g120top_stage = $(g120top_flow) -o $(G120_TOP_RESULTS)/1_2_yosys.v -o $(G120_TOP_RESULTS)/1_2_yosys.sdc

.PHONY: g120-tile-place g120-tile-report g120-tile-route g120-tile-final g120-tile-views g120-tile-redo
.PHONY: g120-top-place g120-top-report g120-top-route g120-top-final g120-top-redo

$(G120_TILE_RESULTS)/1_synth.odb: $(G120_TILE_NETLIST) $(PNR_WORK)/floorplan/mbf_tile.mk
	$(g120tile_flow) synth

g120-tile-place: $(G120_TILE_RESULTS)/1_synth.odb
	$(g120tile_stage) place

g120-tile-report: g120-tile-place
	$(g120tile_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_7_report_placed

g120-tile-route: g120-tile-place
	$(g120tile_stage) route

g120-tile-redo:
	$(g120tile_stage) do-$(STEP)
	$(MAKE) -f $(PNR_MAKEFILE) g120-tile-$(REDO_UNTIL)

$(G120_TOP_RESULTS)/1_synth.odb: $(G120_TOP_NETLIST) $(PNR_WORK)/floorplan/mbf_top.mk $(G120_TILE_VIEWS)/mbf_tile.lef
	$(g120top_flow) synth

g120-top-place: $(G120_TOP_RESULTS)/1_synth.odb
	$(g120top_stage) place

g120-top-report: g120-top-place
	$(g120top_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_7_report_placed

g120-top-route: g120-top-place
	$(g120top_stage) route

g120-top-redo:
	$(g120top_stage) do-$(STEP)
	$(MAKE) -f $(PNR_MAKEFILE) g120-top-$(REDO_UNTIL)

# the grade's tile: the ECO stage on the routed database, the GDS from the
# DEF's date, and the views from openroad's extraction, one corner a session
$(G120_TILE_RESULTS)/5_4_eco.odb: $(G120_TILE_RESULTS)/5_3_fillcell.odb $(PNR_ROOT)/flow/eco.tcl
	$(g120tile_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $@ $(G120_TILE_RESULTS)/5_route.odb

g120-tile-final: g120-tile-route
	$(MAKE) -f $(PNR_MAKEFILE) $(G120_TILE_RESULTS)/5_4_eco.odb
	$(g120tile_stage) $(G120_TILE_RESULTS)/6_final.v $(G120_TILE_RESULTS)/6_final.sdc
	$(MAKE) -f $(PNR_MAKEFILE) $(G120_TILE_RESULTS)/6_final.gds

$(G120_TILE_RESULTS)/6_final.gds: $(G120_TILE_RESULTS)/6_final.def
	$(g120tile_stage) do-gds

$(G120_TILE_RESULTS)/mbf_tile.lef: $(G120_TILE_RESULTS)/6_final.odb $(PNR_ROOT)/flow/write_views.tcl \
		$(PNR_ROOT)/flow/extract_spef.tcl
	grep -v set_driving_cell $(G120_TILE_RESULTS)/6_final.sdc > $(G120_TILE_RESULTS)/6_final_views.sdc
	$(g120tile_stage) run OPENROAD_EXE=$(PNR_DRAW) RUN_SCRIPT=$(PNR_ROOT)/flow/extract_spef.tcl RUN_LOG_NAME_STEM=6_9_extract
	for corner in slow fast typ; do \
		$(g120tile_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_views.tcl \
			RUN_LOG_NAME_STEM=6_9_views_$$corner VIEW_CORNER=$$corner VIEW_SOURCE=6_final \
			VIEW_SDC=$(G120_TILE_RESULTS)/6_final_views.sdc VIEW_SPEF_GIVEN=1 || exit 1; \
	done
	$(call strip_origin,$(G120_TILE_RESULTS)/mbf_tile.lef $(G120_TILE_RESULTS)/mbf_tile_slow.lib \
		$(G120_TILE_RESULTS)/mbf_tile_typ.lib $(G120_TILE_RESULTS)/mbf_tile_fast.lib)

g120-tile-views: g120-tile-final
	$(MAKE) -f $(PNR_MAKEFILE) $(G120_TILE_RESULTS)/mbf_tile.lef

G120_TILE_HANDOFF_NETLISTS = $(G120_TILE_RESULTS)/mbf_tile_final.v $(G120_TILE_RESULTS)/mbf_tile_sim.v \
	$(G120_TILE_RESULTS)/mbf_tile_supply.v

$(G120_TILE_HANDOFF_NETLISTS) &: $(G120_TILE_RESULTS)/6_final.odb $(PNR_ROOT)/flow/write_netlists.tcl
	$(g120tile_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_netlists.tcl \
		RUN_LOG_NAME_STEM=6_10_netlists || { rm -f $(G120_TILE_HANDOFF_NETLISTS); exit 1; }

$(G120_TILE_RESULTS)/mbf_tile.%.sdc: $(G120_TILE_RESULTS)/mbf_tile.lef $(PNR_ROOT)/constraints/mbf_tile_120.%.sdc \
		$(PNR_ROOT)/flow/write_sdc.tcl
	$(g120tile_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_sdc.tcl \
		RUN_LOG_NAME_STEM=6_11_sdc_$* MODE=$* MODE_SDC=$(PNR_ROOT)/constraints/mbf_tile_120.$*.sdc || { rm -f $@; exit 1; }
	$(call strip_origin,$@)

.PHONY: g120-tile-handoff g120-tile-report-final
g120-tile-handoff: g120-tile-views
	$(MAKE) -f $(PNR_MAKEFILE) $(G120_TILE_HANDOFF_NETLISTS) $(G120_TILE_RESULTS)/mbf_tile.func.sdc \
		$(G120_TILE_RESULTS)/mbf_tile.shift.sdc

g120-tile-report-final: g120-tile-final
	$(g120tile_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_final.tcl RUN_LOG_NAME_STEM=6_7_report_final
	mkdir -p $(PNR_WORK)/images && QT_QPA_PLATFORM=offscreen $(g120tile_stage) run OPENROAD_EXE=$(PNR_DRAW) \
		RUN_SCRIPT=$(PNR_ROOT)/flow/save_image.tcl RUN_LOG_NAME_STEM=6_8_image IMAGE_SOURCE=6_final \
		IMAGE_FILE=$(PNR_WORK)/images/mbf_tile_120_routed.ppm && \
	$(PYTHON) $(PNR_ROOT)/flow/compact_png.py $(PNR_WORK)/images/mbf_tile_120_routed.ppm \
		$(PNR_ROOT)/doc/images/mbf_tile_120_routed.png

# The grade's top after routing: the ECO stage for the last timing misses,
# then the reset networks built as ECO 3 built them on release 1.3's top
# (synchronizers beside their pins, balanced buffered trees, repair and the
# routes again), which writes the database that the final stages take
$(G120_TOP_RESULTS)/5_4_eco.odb: $(G120_TOP_RESULTS)/5_3_fillcell.odb $(PNR_ROOT)/flow/eco.tcl
	$(g120top_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

$(G120_TOP_RESULTS)/eco3_changes.txt: $(G120_TOP_RESULTS)/5_4_eco.odb $(PNR_ROOT)/flow/mbf_top_eco3/eco.tcl \
		$(PNR_ROOT)/flow/mbf_top_120/reset_logic.tcl $(PNR_ROOT)/constraints/mbf_top_120.resets.sdc
	$(g120top_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/mbf_top_120/reset_logic.tcl RUN_LOG_NAME_STEM=5_5_reset_logic \
		RESETS_START_ODB=5_4_eco.odb RESETS_START_SDC=5_1_grt.sdc || { rm -f $@; exit 1; }
	cp $(PNR_ROOT)/constraints/mbf_top_120.resets.sdc $(G120_TOP_RESULTS)/5_5_resets.sdc
	$(g120top_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/mbf_top_eco3/eco.tcl RUN_LOG_NAME_STEM=5_5_resets \
		ECO_START_ODB=5_5_resets_start.odb ECO_START_SDC=5_5_resets.sdc || { rm -f $@; exit 1; }

.PHONY: g120-top-resets
g120-top-resets: g120-top-route
	$(MAKE) -f $(PNR_MAKEFILE) $(G120_TOP_RESULTS)/eco3_changes.txt

$(G120_TOP_RESULTS)/6_final.odb: $(G120_TOP_RESULTS)/eco3_changes.txt
	$(g120top_stage) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(G120_TOP_RESULTS)/6_final.gds: $(G120_TOP_RESULTS)/6_final.odb $(G120_TILE_RESULTS)/6_final.gds
	$(g120top_stage) do-gds

g120-top-final: g120-top-resets
	$(MAKE) -f $(PNR_MAKEFILE) $(G120_TOP_RESULTS)/6_final.gds

# the grade's top: views from openroad's extraction, one corner a session,
# and the hand-off netlists and SDC
$(G120_TOP_RESULTS)/mbf_top.lef: $(G120_TOP_RESULTS)/6_final.odb $(PNR_ROOT)/flow/write_views.tcl \
		$(PNR_ROOT)/flow/extract_spef.tcl
	grep -v set_driving_cell $(G120_TOP_RESULTS)/6_final.sdc > $(G120_TOP_RESULTS)/6_final_views.sdc
	$(g120top_stage) run OPENROAD_EXE=$(PNR_DRAW) RUN_SCRIPT=$(PNR_ROOT)/flow/extract_spef.tcl RUN_LOG_NAME_STEM=6_9_extract
	for corner in slow fast typ; do \
		$(g120top_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_views.tcl \
			RUN_LOG_NAME_STEM=6_9_views_$$corner VIEW_CORNER=$$corner VIEW_SOURCE=6_final \
			VIEW_SDC=$(G120_TOP_RESULTS)/6_final_views.sdc VIEW_SPEF_GIVEN=1 || exit 1; \
	done
	$(call strip_origin,$(G120_TOP_RESULTS)/mbf_top.lef $(G120_TOP_RESULTS)/mbf_top_slow.lib \
		$(G120_TOP_RESULTS)/mbf_top_typ.lib $(G120_TOP_RESULTS)/mbf_top_fast.lib)

.PHONY: g120-top-views g120-top-handoff g120-top-report-final
g120-top-views: g120-top-final
	$(MAKE) -f $(PNR_MAKEFILE) $(G120_TOP_RESULTS)/mbf_top.lef

G120_TOP_HANDOFF_NETLISTS = $(G120_TOP_RESULTS)/mbf_top_final.v $(G120_TOP_RESULTS)/mbf_top_sim.v \
	$(G120_TOP_RESULTS)/mbf_top_supply.v

$(G120_TOP_HANDOFF_NETLISTS) &: $(G120_TOP_RESULTS)/6_final.odb $(PNR_ROOT)/flow/write_netlists.tcl
	$(g120top_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_netlists.tcl \
		RUN_LOG_NAME_STEM=6_10_netlists || { rm -f $(G120_TOP_HANDOFF_NETLISTS); exit 1; }

$(G120_TOP_RESULTS)/mbf_top.%.sdc: $(G120_TOP_RESULTS)/mbf_top.lef $(PNR_ROOT)/constraints/mbf_top_120.%.sdc \
		$(PNR_ROOT)/flow/write_sdc.tcl
	$(g120top_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_sdc.tcl \
		RUN_LOG_NAME_STEM=6_11_sdc_$* MODE=$* MODE_SDC=$(PNR_ROOT)/constraints/mbf_top_120.$*.sdc || { rm -f $@; exit 1; }
	$(call strip_origin,$@)

g120-top-handoff: g120-top-views
	$(MAKE) -f $(PNR_MAKEFILE) $(G120_TOP_HANDOFF_NETLISTS) $(G120_TOP_RESULTS)/mbf_top.func.sdc \
		$(G120_TOP_RESULTS)/mbf_top.shift.sdc

g120-top-report-final: g120-top-final
	$(g120top_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_final.tcl RUN_LOG_NAME_STEM=6_7_report_final
	mkdir -p $(PNR_WORK)/images && QT_QPA_PLATFORM=offscreen $(g120top_stage) run OPENROAD_EXE=$(PNR_DRAW) \
		RUN_SCRIPT=$(PNR_ROOT)/flow/save_image.tcl RUN_LOG_NAME_STEM=6_8_image IMAGE_SOURCE=6_final \
		IMAGE_FILE=$(PNR_WORK)/images/mbf_top_120_routed.ppm && \
	$(PYTHON) $(PNR_ROOT)/flow/compact_png.py $(PNR_WORK)/images/mbf_top_120_routed.ppm \
		$(PNR_ROOT)/doc/images/mbf_top_120_routed.png

# Misses of a layout of the grade, every end under MISS_SLACK in the grade's
# functional constraints: the tile placed, the top placed and after its tree
# (with G120_RTL=r14, release 1.4's RTL), as runs/grade120-placed-1.rst lists them
MISS_SLACK ?= 1.5
.PHONY: g120-misses
g120-misses: g120-tile-place g120-top-place
	$(g120top_stage) cts
	$(g120tile_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_misses.tcl RUN_LOG_NAME_STEM=3_9_misses \
		MISS_STAGE=3_place MISS_SDC=$(PNR_ROOT)/constraints/mbf_tile_120.func.sdc MISS_SLACK=$(MISS_SLACK)
	for stage in 3_place 4_cts; do \
		$(g120top_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_misses.tcl RUN_LOG_NAME_STEM=$${stage}_9_misses \
			MISS_STAGE=$$stage MISS_SDC=$(PNR_ROOT)/constraints/mbf_top_120.func.sdc MISS_SLACK=$(MISS_SLACK) || exit 1; \
	done

# ECO 4 laid out afresh: release 1.4's top with the mends of eco/eco4, as the
# flow variant eco4 of the top over the low-power tile, through routing, the
# ECO stage, the reset stage of the 120 MHz grade and the final stages, with
# its views, netlists and SDC
ECO4_RESULTS := $(PNR_WORK)/results/ihp-sg13g2/mbf_top/eco4
ECO4_TOP_NETLIST = $(PNR_ROOT)/build/eco4/synth/mbf_top/synth.v
eco4_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PNR_ROOT)/flow/mbf_top_eco4/config.mk WORK_HOME=$(PNR_WORK) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) SYNTH_NETLIST_FILES=$(ECO4_TOP_NETLIST) FLOW_VARIANT=eco4
eco4_stage = $(eco4_flow) -o $(ECO4_RESULTS)/1_2_yosys.v -o $(ECO4_RESULTS)/1_2_yosys.sdc

.PHONY: eco4-place eco4-report eco4-route eco4-resets eco4-final eco4-views eco4-handoff eco4-report-final eco4-redo

$(ECO4_RESULTS)/1_synth.odb: $(ECO4_TOP_NETLIST) $(PNR_WORK)/floorplan/mbf_top.mk $(LP_RESULTS)/mbf_tile.lef
	$(eco4_flow) synth

eco4-place: $(ECO4_RESULTS)/1_synth.odb
	$(eco4_stage) place

eco4-report: eco4-place
	$(eco4_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_7_report_placed

eco4-route: eco4-place
	$(eco4_stage) route

eco4-redo:
	$(eco4_stage) do-$(STEP)
	$(MAKE) -f $(PNR_MAKEFILE) eco4-$(REDO_UNTIL)

$(ECO4_RESULTS)/5_4_eco.odb: $(ECO4_RESULTS)/5_3_fillcell.odb $(PNR_ROOT)/flow/eco.tcl
	$(eco4_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

$(ECO4_RESULTS)/eco3_changes.txt: $(ECO4_RESULTS)/5_4_eco.odb $(PNR_ROOT)/flow/mbf_top_eco3/eco.tcl \
		$(PNR_ROOT)/flow/mbf_top_120/reset_logic.tcl $(PNR_ROOT)/constraints/mbf_top.resets.sdc
	$(eco4_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/mbf_top_120/reset_logic.tcl RUN_LOG_NAME_STEM=5_5_reset_logic \
		RESETS_START_ODB=5_4_eco.odb RESETS_START_SDC=5_1_grt.sdc || { rm -f $@; exit 1; }
	cp $(PNR_ROOT)/constraints/mbf_top.resets.sdc $(ECO4_RESULTS)/5_5_resets.sdc
	$(eco4_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/mbf_top_eco3/eco.tcl RUN_LOG_NAME_STEM=5_5_resets \
		ECO_START_ODB=5_5_resets_start.odb ECO_START_SDC=5_5_resets.sdc || { rm -f $@; exit 1; }
	cp $(ECO4_RESULTS)/5_route.odb $(ECO4_RESULTS)/5_5_resets.odb

eco4-resets: eco4-route
	$(MAKE) -f $(PNR_MAKEFILE) $(ECO4_RESULTS)/eco3_changes.txt

# out_ready's port buffer beside its pin, on the reset stage's database
$(ECO4_RESULTS)/5_6_ports.odb: $(ECO4_RESULTS)/eco3_changes.txt $(PNR_ROOT)/flow/mbf_top_eco4/port_buffers.tcl
	$(eco4_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/mbf_top_eco4/port_buffers.tcl RUN_LOG_NAME_STEM=5_6_ports \
		PORTS_START_ODB=5_5_resets.odb PORT_BUFFER_PORTS=out_ready PORT_BUFFER_CELL=sg13g2_buf_4
	cp $@ $(ECO4_RESULTS)/5_route.odb

$(ECO4_RESULTS)/6_final.odb: $(ECO4_RESULTS)/5_6_ports.odb
	$(eco4_stage) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(ECO4_RESULTS)/6_final.gds: $(ECO4_RESULTS)/6_final.odb $(LP_RESULTS)/6_final.gds
	$(eco4_stage) do-gds

eco4-final: eco4-resets
	$(MAKE) -f $(PNR_MAKEFILE) $(ECO4_RESULTS)/6_final.gds

$(ECO4_RESULTS)/mbf_top.lef: $(ECO4_RESULTS)/6_final.odb $(PNR_ROOT)/flow/write_views.tcl $(PNR_ROOT)/flow/extract_spef.tcl
	grep -v set_driving_cell $(ECO4_RESULTS)/6_final.sdc > $(ECO4_RESULTS)/6_final_views.sdc
	$(eco4_stage) run OPENROAD_EXE=$(PNR_DRAW) RUN_SCRIPT=$(PNR_ROOT)/flow/extract_spef.tcl RUN_LOG_NAME_STEM=6_9_extract
	for corner in slow fast typ; do \
		$(eco4_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_views.tcl \
			RUN_LOG_NAME_STEM=6_9_views_$$corner VIEW_CORNER=$$corner VIEW_SOURCE=6_final \
			VIEW_SDC=$(ECO4_RESULTS)/6_final_views.sdc VIEW_SPEF_GIVEN=1 || exit 1; \
	done
	$(call strip_origin,$(ECO4_RESULTS)/mbf_top.lef $(ECO4_RESULTS)/mbf_top_slow.lib \
		$(ECO4_RESULTS)/mbf_top_typ.lib $(ECO4_RESULTS)/mbf_top_fast.lib)

eco4-views: eco4-final
	$(MAKE) -f $(PNR_MAKEFILE) $(ECO4_RESULTS)/mbf_top.lef

ECO4_HANDOFF_NETLISTS := $(ECO4_RESULTS)/mbf_top_final.v $(ECO4_RESULTS)/mbf_top_sim.v $(ECO4_RESULTS)/mbf_top_supply.v

$(ECO4_HANDOFF_NETLISTS) &: $(ECO4_RESULTS)/6_final.odb $(PNR_ROOT)/flow/write_netlists.tcl
	$(eco4_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_netlists.tcl \
		RUN_LOG_NAME_STEM=6_10_netlists || { rm -f $(ECO4_HANDOFF_NETLISTS); exit 1; }

$(ECO4_RESULTS)/mbf_top.%.sdc: $(ECO4_RESULTS)/mbf_top.lef $(PNR_ROOT)/constraints/mbf_top.%.sdc \
		$(PNR_ROOT)/flow/write_sdc.tcl
	$(eco4_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_sdc.tcl \
		RUN_LOG_NAME_STEM=6_11_sdc_$* MODE=$* MODE_SDC=$(PNR_ROOT)/constraints/mbf_top.$*.sdc || { rm -f $@; exit 1; }
	$(call strip_origin,$@)

eco4-handoff: eco4-views
	$(MAKE) -f $(PNR_MAKEFILE) $(ECO4_HANDOFF_NETLISTS) $(ECO4_RESULTS)/mbf_top.func.sdc \
		$(ECO4_RESULTS)/mbf_top.shift.sdc

eco4-report-final: eco4-final
	$(eco4_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_final.tcl RUN_LOG_NAME_STEM=6_7_report_final
	mkdir -p $(PNR_WORK)/images && QT_QPA_PLATFORM=offscreen $(eco4_stage) run OPENROAD_EXE=$(PNR_DRAW) \
		RUN_SCRIPT=$(PNR_ROOT)/flow/save_image.tcl RUN_LOG_NAME_STEM=6_8_image IMAGE_SOURCE=6_final \
		IMAGE_FILE=$(PNR_WORK)/images/mbf_top_eco4_routed.ppm && \
	$(PYTHON) $(PNR_ROOT)/flow/compact_png.py $(PNR_WORK)/images/mbf_top_eco4_routed.ppm \
		$(PNR_ROOT)/doc/images/mbf_top_eco4_routed.png
