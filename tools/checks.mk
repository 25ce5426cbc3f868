# the project's own checks on the final layouts, run by Poppy, laypnr and OpenSTA

CHECKS_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
CHECKS_ROOT := $(abspath $(dir $(CHECKS_MAKEFILE))/..)
POPPY ?= poppy
LAYPNR ?= laypnr
STA ?= sta
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

CHECK_DIR ?= $(CHECKS_ROOT)/build/checks
FLOW_RESULTS ?= $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2
TILE_FINAL ?= $(FLOW_RESULTS)/mbf_tile/base
TOP_FINAL ?= $(FLOW_RESULTS)/mbf_top/base
SIGNOFF_TILE ?= $(CHECKS_ROOT)/build/signoff_flow/mbf_tile
SIGNOFF_TOP ?= $(CHECKS_ROOT)/build/signoff_flow/mbf_top

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
SCRIPTS := $(CHECKS_ROOT)/scripts

# corners of the cells, the memories and the tile's views
CORNER_slow := slow_1p08V_125C
CORNER_fast := fast_1p32V_m40C
CORNER_typ := typ_1p20V_25C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_fast := fast_1p32V_m55C
SRAM_CORNER_typ := typ_1p20V_25C

CELL_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(foreach m,$(SRAMS),$(SRAM)/lef/$(m).lef)
cell_lib = $(PLATFORM)/lib/sg13g2_stdcell_$(CORNER_$(1)).lib
sram_libs = $(foreach m,$(SRAMS),$(SRAM)/lib/$(m)_$(SRAM_CORNER_$(1)).lib)
spef = $(1)/parasitics/$(CORNER_$(2)).spef

# the grade: its clock period for the bench's runs and the stem of its
# constraints, constraints/STEM.MODE.sdc, at each level
CHECK_PERIOD_NS ?= 9.615
CHECK_TILE_SDC ?= mbf_tile
CHECK_TOP_SDC ?= mbf_top
CHECK_BENCH_ARGS ?=

# Views for the laypnr sessions: the tile alone, the top with the tile's views,
# and flat, the top with the tile's netlist and parasitics in all four places.
TILE_NETLIST := $(SIGNOFF_TILE)/layout/final.v
TOP_NETLIST := $(SIGNOFF_TOP)/layout/final.v
TILES := u_tile0 u_tile1 u_tile2 u_tile3

view_top_tile := mbf_tile
view_lefs_tile := $(CELL_LEFS)
view_libs_tile = $(call cell_lib,$(1))
view_netlists_tile := $(TILE_NETLIST)
view_spef_tile = $(call spef,$(SIGNOFF_TILE),$(1))
view_blocks_tile =
view_sdc_tile = $(CHECKS_ROOT)/constraints/$(CHECK_TILE_SDC).$(1).sdc

view_top_top := mbf_top
view_lefs_top := $(CELL_LEFS) $(SRAM_LEFS) $(TILE_FINAL)/mbf_tile.lef
view_libs_top = $(call cell_lib,$(1)) $(call sram_libs,$(1)) $(TILE_FINAL)/mbf_tile_$(1).lib
view_netlists_top := $(TOP_NETLIST)
view_spef_top = $(call spef,$(SIGNOFF_TOP),$(1))
view_blocks_top =
view_sdc_top = $(CHECKS_ROOT)/constraints/$(CHECK_TOP_SDC).$(1).sdc

view_top_flat := mbf_top
view_lefs_flat := $(CELL_LEFS) $(SRAM_LEFS)
view_libs_flat = $(call cell_lib,$(1)) $(call sram_libs,$(1))
view_netlists_flat := $(TOP_NETLIST) $(TILE_NETLIST)
view_spef_flat = $(call spef,$(SIGNOFF_TOP),$(1))
view_blocks_flat = $(foreach tile,$(TILES),$(tile) $(call spef,$(SIGNOFF_TILE),$(1)))
view_sdc_flat = $(CHECKS_ROOT)/constraints/$(CHECK_TOP_SDC).$(1).sdc

# Each level's final netlist against its own timing views, with the parasitics
# handed off beside them and the constraints that the views were written from.
view_top_tile_handoff := mbf_tile
view_lefs_tile_handoff := $(CELL_LEFS)
view_libs_tile_handoff = $(call cell_lib,$(1))
view_netlists_tile_handoff := $(TILE_FINAL)/6_final.v
view_spef_tile_handoff = $(TILE_FINAL)/mbf_tile_$(1).spef
view_blocks_tile_handoff =
view_sdc_tile_handoff = $(TILE_FINAL)/6_final_views.sdc

view_top_top_handoff := mbf_top
view_lefs_top_handoff := $(CELL_LEFS) $(SRAM_LEFS) $(TILE_FINAL)/mbf_tile.lef
view_libs_top_handoff = $(call cell_lib,$(1)) $(call sram_libs,$(1)) $(TILE_FINAL)/mbf_tile_$(1).lib
view_netlists_top_handoff := $(TOP_FINAL)/6_final.v
view_spef_top_handoff = $(TOP_FINAL)/mbf_top_$(1).spef
view_blocks_top_handoff =
view_sdc_top_handoff = $(TOP_FINAL)/6_final_views.sdc

# laypnr SCRIPT VIEW MODE CORNER
laypnr_session = CHECK_TOP=$(view_top_$(2)) CHECK_LEFS="$(view_lefs_$(2))" CHECK_LIBS="$(call view_libs_$(2),$(4))" \
	CHECK_NETLISTS="$(view_netlists_$(2))" CHECK_SPEF="$(call view_spef_$(2),$(4))" \
	CHECK_BLOCK_SPEF="$(call view_blocks_$(2),$(4))" CHECK_SDC="$(call view_sdc_$(2),$(3))" \
	CHECK_MODE=$(3) CHECK_CORNER=$(4) $(LAYPNR) -exit $(SCRIPTS)/$(1).tcl
stem_word = $(word $(1),$(subst -, ,$*))

# simulation models of the kit's cells and memories
CELL_MODELS := $(CELLS)/sg13g2_udp.v -v $(CELLS)/sg13g2_stdcell.v \
	$(foreach m,$(SRAMS),-v $(SRAM)/verilog/$(m).v) \
	-v $(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	-v $(SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
design_files = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	print(" ".join(d["bench"]["files"] if sys.argv[2] == "bench" else d["files"]))' $(CHECKS_ROOT)/designs/$(1).json $(2))
CHECK_DESIGN ?= mbf_top
TOP_RTL = $(call design_files,$(CHECK_DESIGN),rtl)
BENCH_FILES = $(call design_files,$(CHECK_DESIGN),bench)

# a module given twice stands in its last form, so a netlist could give way to the RTL unseen
no_second_module = ! grep 'is declared twice'

.PHONY: checks check-scan check-scan-tile check-scan-top check-xprop check-xprop-rtl check-xprop-netlist
.PHONY: check-timing check-utilization check-utilization-tile check-utilization-top check-clocks
.PHONY: check-power check-gating check-regfile check-views check-sdf FORCE

checks: check-scan check-xprop check-timing check-utilization check-clocks check-power check-gating check-regfile check-views

# the flow's final netlists for the shift and reset benches
SIM_TILE_NETLIST ?= $(TILE_FINAL)/6_final.v
SIM_TOP_NETLIST ?= $(TOP_FINAL)/6_final.v

# scan shift through every chain, lengths traced in the final DEF
check-scan: check-scan-tile check-scan-top

SCAN_TILE_DEF ?= $(TILE_FINAL)/6_final.def
SCAN_TOP_DEF ?= $(TOP_FINAL)/6_final.def
SCAN_SIM_ARGS ?=

check-scan-tile:
	@mkdir -p $(CHECK_DIR)/scan
	$(PYTHON) $(SCRIPTS)/scan_chains.py $(SCAN_TILE_DEF) \
		--plusargs $(CHECK_DIR)/scan/mbf_tile.args --summary $(CHECK_DIR)/scan/mbf_tile.json
	cd $(CHECKS_ROOT) && $(POPPY) sim -nospecify $(CELL_MODELS) $(SIM_TILE_NETLIST) tb/checks/mbf_scan_tb.sv \
		-f $(CHECK_DIR)/scan/mbf_tile.args $(SCAN_SIM_ARGS) --top mbf_scan_tb --seed 1 > $(CHECK_DIR)/scan/mbf_tile.log 2>&1 \
		|| { tail -20 $(CHECK_DIR)/scan/mbf_tile.log; exit 1; }
	grep '^SCAN' $(CHECK_DIR)/scan/mbf_tile.log
	$(no_second_module) $(CHECK_DIR)/scan/mbf_tile.log
	grep -q '^SCAN PASS' $(CHECK_DIR)/scan/mbf_tile.log

check-scan-top:
	@mkdir -p $(CHECK_DIR)/scan
	$(PYTHON) $(SCRIPTS)/scan_chains.py $(SCAN_TOP_DEF) --block mbf_tile=$(SCAN_TILE_DEF) \
		--plusargs $(CHECK_DIR)/scan/mbf_top.args --summary $(CHECK_DIR)/scan/mbf_top.json
	cd $(CHECKS_ROOT) && $(POPPY) sim -nospecify -DMBF_TOP $(CELL_MODELS) $(SIM_TOP_NETLIST) $(SIM_TILE_NETLIST) \
		tb/checks/mbf_scan_tb.sv -f $(CHECK_DIR)/scan/mbf_top.args $(SCAN_SIM_ARGS) --top mbf_scan_tb --seed 1 \
		> $(CHECK_DIR)/scan/mbf_top.log 2>&1 || { tail -20 $(CHECK_DIR)/scan/mbf_top.log; exit 1; }
	grep '^SCAN' $(CHECK_DIR)/scan/mbf_top.log
	$(no_second_module) $(CHECK_DIR)/scan/mbf_top.log
	grep -q '^SCAN PASS' $(CHECK_DIR)/scan/mbf_top.log

# no unknown control output of mbf_top after both resets, in four states
check-xprop: check-xprop-rtl check-xprop-netlist

XPROP_RTL ?= $(TOP_RTL)

check-xprop-rtl:
	@mkdir -p $(CHECK_DIR)/xprop
	cd $(CHECKS_ROOT) && $(POPPY) sim $(CELL_MODELS) $(XPROP_RTL) tb/checks/mbf_reset_x_tb.sv --top mbf_reset_x_tb \
		--seed 1 > $(CHECK_DIR)/xprop/rtl.log 2>&1 || { tail -20 $(CHECK_DIR)/xprop/rtl.log; exit 1; }
	grep '^XCHECK' $(CHECK_DIR)/xprop/rtl.log
	grep -q '^XCHECK PASS' $(CHECK_DIR)/xprop/rtl.log

check-xprop-netlist:
	@mkdir -p $(CHECK_DIR)/xprop
	cd $(CHECKS_ROOT) && $(POPPY) sim -nospecify $(CELL_MODELS) $(SIM_TOP_NETLIST) $(SIM_TILE_NETLIST) \
		tb/checks/mbf_reset_x_tb.sv --top mbf_reset_x_tb --seed 1 > $(CHECK_DIR)/xprop/netlist.log 2>&1 \
		|| { tail -20 $(CHECK_DIR)/xprop/netlist.log; exit 1; }
	grep '^XCHECK' $(CHECK_DIR)/xprop/netlist.log
	$(no_second_module) $(CHECK_DIR)/xprop/netlist.log
	grep -q '^XCHECK PASS' $(CHECK_DIR)/xprop/netlist.log

# the sign-off runs must have exported the flow's final layouts
.PHONY: same-layout-tile same-layout-top
same-layout-tile:
	$(PYTHON) $(SCRIPTS)/same_layout.py $(TILE_FINAL)/6_final.def $(SIGNOFF_TILE)/layout/final.def

same-layout-top:
	$(PYTHON) $(SCRIPTS)/same_layout.py $(TOP_FINAL)/6_final.def $(SIGNOFF_TOP)/layout/final.def

# laypnr sessions, one for each view, mode and corner (STEM is VIEW-MODE-CORNER)
$(CHECK_DIR)/timing/%.log: FORCE | same-layout-tile same-layout-top
	@mkdir -p $(@D)
	$(call laypnr_session,flat_timing,$(call stem_word,1),$(call stem_word,2),$(call stem_word,3)) > $@ 2>&1 \
		|| { grep -E 'CHECK|ERROR|Error' $@ | tail; exit 1; }

$(CHECK_DIR)/clocks/%.log: FORCE | same-layout-tile same-layout-top
	@mkdir -p $(@D)
	$(call laypnr_session,clock_report,$(call stem_word,1),$(call stem_word,2),$(call stem_word,3)) > $@ 2>&1 \
		|| { grep -E 'CHECK|ERROR|Error' $@ | tail; exit 1; }

$(CHECK_DIR)/reset_assertion/%.log: FORCE | same-layout-tile same-layout-top
	@mkdir -p $(@D)
	CHECK_RESET_OUTPUTS="$(RESET_ASSERT_OUTPUTS)" CHECK_RESET_SYNC_CLEARS="$(RESET_ASSERT_SYNC_CLEARS)" \
	$(call laypnr_session,reset_assertion,$(call stem_word,1),$(call stem_word,2),$(call stem_word,3)) > $@ 2>&1 \
		|| { grep -E 'CHECK|ERROR|Error' $@ | tail; exit 1; }

$(CHECK_DIR)/regfile/%.log: FORCE | same-layout-tile
	@mkdir -p $(@D)
	$(call laypnr_session,regfile_paths,$(call stem_word,1),$(call stem_word,2),$(call stem_word,3)) > $@ 2>&1 \
		|| { grep -E 'CHECK|ERROR|Error' $@ | tail; exit 1; }

# flat timing across the hierarchy, both modes at the slow and fast corners
TIMING_VIEW ?= flat
TIMING_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,\
	$(CHECK_DIR)/timing/$(TIMING_VIEW)-$(mode)-$(corner).log))

check-timing: $(TIMING_RUNS)
	$(PYTHON) $(SCRIPTS)/check_timing.py $(TIMING_RUNS) --summary $(CHECK_DIR)/timing/summary.json

# Assertion of both resets through their synchronizers' clear to every
# asynchronous reset pin within the specification's bound T_a, and to the
# outputs that take reset values within T_o, each less the margin.
# RESET_ASSERT_LIMIT_NS, when given, stands in place of both. The shift mode
# times the fall through the bypass that test_mode selects.
RESET_ASSERT_VIEW ?= flat
RESET_ASSERT_BOUND_NS ?= 4.0
RESET_ASSERT_OUTPUT_BOUND_NS ?= 4.8
RESET_ASSERT_MARGIN_NS ?= 0.5
RESET_ASSERT_LIMIT_NS ?=
RESET_ASSERT_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,\
	$(CHECK_DIR)/reset_assertion/$(RESET_ASSERT_VIEW)-$(mode)-$(corner).log))
# registers that clear their loads' reset pins at a clock edge, counted apart
RESET_ASSERT_SYNC_CLEARS ?= u_clock_reset.u_config_reset.hold*
# the outputs that each reset must bring to their reset values within the bound
RESET_ASSERT_OUTPUTS := out_valid s_axi_awready s_axi_wready s_axi_arready reg_phase
RESET_ASSERT_RESULTS := rst_n:out_valid reg_rst_n:s_axi_awready reg_rst_n:s_axi_wready reg_rst_n:s_axi_arready \
	reg_rst_n:reg_phase
RESET_ASSERT_ARGS = --bound $(RESET_ASSERT_BOUND_NS) --output-bound $(RESET_ASSERT_OUTPUT_BOUND_NS) \
	--margin $(RESET_ASSERT_MARGIN_NS) \
	$(addprefix --output ,$(RESET_ASSERT_RESULTS)) \
	$(if $(RESET_ASSERT_LIMIT_NS),--limit $(RESET_ASSERT_LIMIT_NS)) --port rst_n --port reg_rst_n \
	$(addprefix --group ,u_out_queue $(if $(filter flat,$(RESET_ASSERT_VIEW)),$(TILES)))

.PHONY: check-reset-assertion
check-reset-assertion: $(RESET_ASSERT_RUNS)
	$(PYTHON) $(SCRIPTS)/check_reset_assertion.py $(RESET_ASSERT_RUNS) $(RESET_ASSERT_ARGS) \
		--summary $(CHECK_DIR)/reset_assertion/summary.json

# utilization of both final layouts against the 52% target
UTILIZATION_TARGET ?= 52
UTILIZATION_BAND ?= 2

check-utilization: check-utilization-tile check-utilization-top

check-utilization-tile:
	@mkdir -p $(CHECK_DIR)/utilization
	$(PYTHON) $(SCRIPTS)/check_utilization.py $(TILE_FINAL)/6_final.def \
		$(addprefix --lef ,$(CELL_LEFS)) --target $(UTILIZATION_TARGET) --band $(UTILIZATION_BAND) \
		--summary $(CHECK_DIR)/utilization/mbf_tile.json

check-utilization-top:
	@mkdir -p $(CHECK_DIR)/utilization
	$(PYTHON) $(SCRIPTS)/check_utilization.py $(TOP_FINAL)/6_final.def \
		$(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEFS) $(TILE_FINAL)/mbf_tile.lef) --target $(UTILIZATION_TARGET) \
		--band $(UTILIZATION_BAND) --summary $(CHECK_DIR)/utilization/mbf_top.json

# clock insertion delay and skew of each level and flat, in func at the slow and fast corners
CLOCK_VIEWS ?= tile top flat
CLOCK_RUNS := $(foreach view,$(CLOCK_VIEWS),$(foreach corner,slow fast,\
	$(view)=$(CHECK_DIR)/clocks/$(view)-func-$(corner).log))

# The top's constraints hold scan_en on the tile's timing views by case analysis,
# where laypnr warns (STA-3793) that tied pins may switch gates in a model as one.
# The flat view times those gates.
CLOCK_WARNINGS := STA-3793

check-clocks: $(foreach run,$(CLOCK_RUNS),$(lastword $(subst =, ,$(run))))
	$(PYTHON) $(SCRIPTS)/check_clocks.py $(CLOCK_RUNS) $(addprefix --allow-warning ,$(CLOCK_WARNINGS)) \
		--summary $(CHECK_DIR)/clocks/summary.json

# the tile's register file, read paths at the slow corner and share of the cell area
check-regfile: $(CHECK_DIR)/regfile/tile-func-slow.log
	$(PYTHON) $(SCRIPTS)/check_regfile.py $(SIGNOFF_TILE)/layout/final.def --paths $< \
		$(addprefix --lef ,$(CELL_LEFS)) --summary $(CHECK_DIR)/regfile/summary.json

# Idle power ratio. The bench's idle and workload runs go on the final netlists,
# with activity from the FIGURE start of each run to its end, and power comes
# from the typical corner with extracted parasitics.
IDLE_POWER_LIMIT ?= 15
POWER_VIEW ?= flat
POWER_SCOPE ?= mbf_tb/dut
POWER_NETLISTS ?= $(TOP_NETLIST) $(TILE_NETLIST)

$(CHECK_DIR)/power/rtl-%.log: FORCE
	@mkdir -p $(@D)
	cd $(CHECKS_ROOT) && $(POPPY) sim $(CELL_MODELS) $(TOP_RTL) $(BENCH_FILES) --top mbf_tb --seed 1 +test=$* \
		+period_ns=$(CHECK_PERIOD_NS) $(CHECK_BENCH_ARGS) > $@ 2>&1 || { tail -5 $@; exit 1; }
	grep -q '^BENCH PASS' $@
	grep -q '^FIGURE $*_start_ns' $@

$(CHECK_DIR)/power/%.saif: $(CHECK_DIR)/power/rtl-%.log FORCE | same-layout-tile same-layout-top
	start=$$(sed -n 's/^FIGURE $*_start_ns //p' $<); \
	ticks=$$(awk "BEGIN { printf \"%d\", $$start * 1000 }"); \
	cd $(CHECKS_ROOT) && $(POPPY) sim -nospecify $(CELL_MODELS) $(POWER_NETLISTS) $(BENCH_FILES) --top mbf_tb --seed 1 \
		+test=$* +period_ns=$(CHECK_PERIOD_NS) $(CHECK_BENCH_ARGS) --activity $@ --activity-scope mbf_tb.dut --activity-from $$ticks \
		> $(CHECK_DIR)/power/netlist-$*.log 2>&1 || { tail -5 $(CHECK_DIR)/power/netlist-$*.log; exit 1; }; \
	grep -q '^BENCH PASS' $(CHECK_DIR)/power/netlist-$*.log && grep -q "^FIGURE $*_start_ns $$start" \
		$(CHECK_DIR)/power/netlist-$*.log || { echo "the netlist run of $* differs from the RTL's"; exit 1; }
	$(no_second_module) $(CHECK_DIR)/power/netlist-$*.log

$(CHECK_DIR)/power/%.tcl: $(CHECK_DIR)/power/%.saif
	$(PYTHON) $(SCRIPTS)/saif_activity.py $< --scope $(POWER_SCOPE) --out $@

$(CHECK_DIR)/power/power-%.log: $(CHECK_DIR)/power/%.tcl
	CHECK_ACTIVITY=$< $(call laypnr_session,power_report,$(POWER_VIEW),func,typ) > $@ 2>&1 \
		|| { grep -E 'CHECK|ERROR|Error' $@ | tail; exit 1; }

check-power: $(CHECK_DIR)/power/power-idle.log $(CHECK_DIR)/power/power-workload.log
	$(PYTHON) $(SCRIPTS)/check_power.py --idle $(CHECK_DIR)/power/power-idle.log \
		--workload $(CHECK_DIR)/power/power-workload.log --limit $(IDLE_POWER_LIMIT) \
		--summary $(CHECK_DIR)/power/summary.json

# The root clock gates in the same two runs: the tiles', the compounding's, the
# feeder's and the output queue's pass no edge in idle, setup's only those of
# register accesses to the coefficient memory, and all of them run under load
GATES_STOPPED := u_compound_gate.u_gate u_feeder_gate.u_gate u_queue_gate.u_gate
GATES_QUIET := u_setup_gate.u_gate
GATING_ARGS = $(addprefix --stopped ,$(GATES_STOPPED)) $(addprefix --quiet ,$(GATES_QUIET)) --tiles $(TILES)

check-gating: $(CHECK_DIR)/power/idle.tcl $(CHECK_DIR)/power/workload.tcl
	$(PYTHON) $(SCRIPTS)/check_gating.py --idle $(CHECK_DIR)/power/idle.tcl --workload $(CHECK_DIR)/power/workload.tcl \
		--top-netlist $(TOP_NETLIST) --tile-netlist $(TILE_NETLIST) $(GATING_ARGS) \
		--summary $(CHECK_DIR)/power/gating.json

# Timing views of both levels against their final netlists, at the slow and
# fast corners. The first condition is the views' own, with undriven inputs
# and the constraints' 20 fF. The second lies inside the tables near what the
# levels meet: 0.1 ns of slew at the tile's clock pin, 0.5 ns on its broadcast
# inputs and on the top's sample inputs behind the constraints' driving cell,
# and 60 fF on the tile's outputs.
VIEW_CONDITIONS ?= 0/0/0.020 0.1/0.5/0.060
VIEW_RUNS := $(foreach level,tile top,$(foreach corner,slow fast,$(level)_handoff-views-$(corner)))
view_lib = $(if $(filter tile_%,$(1)),$(TILE_FINAL)/mbf_tile,$(TOP_FINAL)/mbf_top)_$(lastword $(subst -, ,$(1))).lib

# At the tables' points a view and its netlist agree to a few ps. Between the
# points the tables are read linearly while delays bend with slew and load,
# which cost up to 10 ps on arcs of 0.3 to 0.8 ns.
VIEW_TOLERANCE := --tolerance-ps 5 --tolerance-pct 2

# test_mode only selects between the reset paths and is a false path
VIEW_UNTIMED := mbf_top:test_mode

$(CHECK_DIR)/views/%.log: FORCE
	@mkdir -p $(@D)
	CHECK_CONDITIONS="$(VIEW_CONDITIONS)" \
		$(call laypnr_session,view_paths,$(call stem_word,1),$(call stem_word,2),$(call stem_word,3)) > $@ 2>&1 \
		|| { grep -E 'CHECK|ERROR|Error' $@ | tail; exit 1; }

check-views: $(foreach run,$(VIEW_RUNS),$(CHECK_DIR)/views/$(run).log)
	$(PYTHON) $(SCRIPTS)/check_views.py $(foreach run,$(VIEW_RUNS),$(call view_lib,$(run))=$(CHECK_DIR)/views/$(run).log) \
		$(addprefix --untimed ,$(VIEW_UNTIMED)) $(VIEW_TOLERANCE) --summary $(CHECK_DIR)/views/summary.json

# The hand-off SDF as the chip's timer takes it: each level's final netlist
# with the kit's and the tile's Liberty, the hand-off SDC of the mode and the
# SDF of the corner, without parasitics. Every arc and check must be
# annotated, and the worst setup and hold must lie within the views'
# tolerance of the figures of the level's sign-off run.
SDF_CORNERS := slow typ fast
SDF_RUNS := $(foreach level,tile top,$(foreach mode,func shift,$(foreach corner,$(SDF_CORNERS),$(level)-$(mode)-$(corner))))

sdf_design_tile := mbf_tile
sdf_results_tile := $(TILE_FINAL)
sdf_libs_tile = $(call cell_lib,$(1))
sdf_signoff_tile := $(SIGNOFF_TILE)
sdf_design_top := mbf_top
sdf_results_top := $(TOP_FINAL)
sdf_libs_top = $(call cell_lib,$(1)) $(call sram_libs,$(1)) $(TILE_FINAL)/mbf_tile_$(1).lib
sdf_signoff_top := $(SIGNOFF_TOP)

# sta LEVEL MODE CORNER. The session runs in OpenSTA, the timer of sign-off,
# because laypnr read the same SDF into 48 ps less latency at the top's reg_clk pins.
sdf_session = CHECK_TOP=$(sdf_design_$(1)) CHECK_LIBS="$(call sdf_libs_$(1),$(3))" \
	CHECK_NETLISTS=$(sdf_results_$(1))/$(sdf_design_$(1))_final.v \
	CHECK_SDF=$(sdf_results_$(1))/$(sdf_design_$(1))_$(3).sdf CHECK_SDC=$(sdf_results_$(1))/$(sdf_design_$(1)).$(2).sdc \
	CHECK_MODE=$(2) CHECK_CORNER=$(CORNER_$(3)) $(STA) -no_init -no_splash -exit $(SCRIPTS)/sdf_timing.tcl

$(CHECK_DIR)/sdf/%.log: FORCE | same-layout-tile same-layout-top
	@mkdir -p $(@D)
	$(call sdf_session,$(call stem_word,1),$(call stem_word,2),$(call stem_word,3)) > $@ 2>&1 \
		|| { grep -E 'CHECK|ERROR|Error' $@ | tail; exit 1; }

check-sdf: $(foreach run,$(SDF_RUNS),$(CHECK_DIR)/sdf/$(run).log)
	$(PYTHON) $(SCRIPTS)/check_sdf.py $(foreach run,$(SDF_RUNS),\
		$(CHECK_DIR)/sdf/$(run).log=$(sdf_signoff_$(firstword $(subst -, ,$(run))))/report.json) \
		$(VIEW_TOLERANCE) --summary $(CHECK_DIR)/sdf/summary.json

# Each level's netlist with supplies against its final netlist, and every
# supply pin of its cells, memories and tiles against the LEF
SUPPLY_LEFS_tile := $(CELL_LEFS)
SUPPLY_LEFS_top := $(CELL_LEFS) $(SRAM_LEFS) $(TILE_FINAL)/mbf_tile.lef
supply_results = $(if $(filter tile,$(1)),$(TILE_FINAL),$(TOP_FINAL))

.PHONY: check-supply
check-supply: check-supply-tile check-supply-top

check-supply-%:
	@mkdir -p $(CHECK_DIR)/supply
	$(PYTHON) $(SCRIPTS)/check_supply.py $(call supply_results,$*)/mbf_$*_supply.v $(call supply_results,$*)/mbf_$*_final.v \
		--level-lef $(call supply_results,$*)/mbf_$*.lef $(addprefix --lef ,$(SUPPLY_LEFS_$*)) \
		--summary $(CHECK_DIR)/supply/mbf_$*.json

# The bench on the hand-off netlists of the top and its four tiles in Poppy,
# the top's SDF on the top and the tile's on each tile, at the slow and fast
# corners. Each SDF holds one value a delay, which Poppy takes as its maximum,
# and -sdf_port_wires applies the wires to the top's output ports, which
# Poppy leaves out by default.
#
# -sdf_macro none keeps Poppy from timing each tile at its pins from the
# top's SDF as well. Its handling of the negative limits of the tile's pin
# checks otherwise delays the tile's clock by 0.4 ns at the fast corner, and
# the register file then sees hold races that no timer finds. The four tile
# entries of the top's SDF then match no cell, and the wires into the tile
# pins find no pin, as do the wires to the antenna diodes, which the
# simulation netlists leave out.
#
# The run must pass with no timing check violated from the release of the
# bench's start-up reset on, at 2 ns plus 36.37 periods, but in the windows of
# the resets' falls (scripts/sdf_violations.py). Before it the
# registers leave their unknown state and the reset asserts between edges,
# and the checks fire on those transitions.
SDF_SIM_TEST ?= idle
SDF_SIM_THREADS ?= 4
SDF_SIM_FROM_PS ?= 352000
# A violation whose edge lies between a reset's fall and the edge at which it
# acts, which the bench prints, is counted apart, since the specification
# leaves those edges free. The edge reaches the registers up to the longest
# clock insertion later, 3.17 ns at the slow corner, taken as 4 ns.
SDF_SIM_LATENCY_PS ?= 4000

.PHONY: sim-sdf
sim-sdf: $(CHECK_DIR)/sdf_sim/slow.log $(CHECK_DIR)/sdf_sim/fast.log

$(CHECK_DIR)/sdf_sim/%.log: FORCE
	@mkdir -p $(@D)
	rm -f $(@D)/$*.violations
	cd $(CHECKS_ROOT) && $(POPPY) sim $(CELL_MODELS) $(TOP_FINAL)/mbf_top_sim.v $(TILE_FINAL)/mbf_tile_sim.v \
		$(BENCH_FILES) --top mbf_tb --seed 1 +test=$(SDF_SIM_TEST) +period_ns=$(CHECK_PERIOD_NS) $(CHECK_BENCH_ARGS) --threads $(SDF_SIM_THREADS) \
		-sdf_port_wires -sdf_macro none -sdf max:mbf_tb.dut=$(TOP_FINAL)/mbf_top_$*.sdf \
		$(foreach tile,$(TILES),-sdf max:mbf_tb.dut.$(tile)=$(TILE_FINAL)/mbf_tile_$*.sdf) \
		-tchk_report $(@D)/$*.violations > $@ 2>&1 || { tail -20 $@; exit 1; }
	test $$(grep -c '^\[sdf\] .*(0 not found, 0 CELLTYPE mismatch).* parse errors 0;' $@) -eq 4
	test $$(grep -c '^\[sdf\] .*(4 not found, 0 CELLTYPE mismatch).* parse errors 0;' $@) -eq 1
	grep -q '^BENCH PASS' $@
	$(no_second_module) $@
	test -f $(@D)/$*.violations
	$(PYTHON) $(SCRIPTS)/sdf_violations.py $@ $(@D)/$*.violations --from-ps $(SDF_SIM_FROM_PS) \
		--latency-ps $(SDF_SIM_LATENCY_PS)

# Every test of the bench with the SDF at both corners, each in a log of its own
# named TEST-CORNER with its run time, under the same bars as sim-sdf. Make -k
# runs them all, and the summary lists each with its verdict.
# The tests are those of the design's bench runs, one each, where a run names several.
SDF_SIM_TESTS ?= $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	print(" ".join(t for run in d["bench"]["plusargs"] for t in run.split()[0][len("+test="):].split(",")))' \
	$(CHECKS_ROOT)/designs/$(CHECK_DESIGN).json)
SDF_SIM_ALL := $(foreach test,$(SDF_SIM_TESTS),$(foreach corner,slow fast,$(CHECK_DIR)/sdf_tests/$(test)-$(corner).log))

.PHONY: sim-sdf-all sim-sdf-summary
sim-sdf-all: $(SDF_SIM_ALL)
	$(MAKE) -f $(CHECKS_MAKEFILE) sim-sdf-summary CHECK_DIR=$(CHECK_DIR)

sim-sdf-summary:
	@for log in $(SDF_SIM_ALL); do \
		verdict=FAIL; grep -q '^BENCH PASS' $$log 2>/dev/null && test -f $$log.passed && verdict=PASS; \
		printf '%-18s %-5s %s %s\n' $$(basename $$log .log | tr '-' ' ') $$verdict \
			"$$(grep -h '^run time' $$log 2>/dev/null || echo 'not run')"; \
	done

$(CHECK_DIR)/sdf_tests/%.log: FORCE
	@mkdir -p $(@D)
	rm -f $@.passed $(@D)/$*.violations
	start=$$(date +%s); cd $(CHECKS_ROOT) && $(POPPY) sim $(CELL_MODELS) $(TOP_FINAL)/mbf_top_sim.v \
		$(TILE_FINAL)/mbf_tile_sim.v $(BENCH_FILES) --top mbf_tb --seed 1 +test=$(call stem_word,1) +period_ns=$(CHECK_PERIOD_NS) $(CHECK_BENCH_ARGS) \
		--threads $(SDF_SIM_THREADS) -sdf_port_wires -sdf_macro none \
		-sdf max:mbf_tb.dut=$(TOP_FINAL)/mbf_top_$(call stem_word,2).sdf \
		$(foreach tile,$(TILES),-sdf max:mbf_tb.dut.$(tile)=$(TILE_FINAL)/mbf_tile_$(call stem_word,2).sdf) \
		-tchk_report $(@D)/$*.violations > $@ 2>&1; status=$$?; \
		echo "run time $$(( $$(date +%s) - start )) s" >> $@; test $$status -eq 0 || { tail -20 $@; exit 1; }
	test $$(grep -c '^\[sdf\] .*(0 not found, 0 CELLTYPE mismatch).* parse errors 0;' $@) -eq 4
	test $$(grep -c '^\[sdf\] .*(4 not found, 0 CELLTYPE mismatch).* parse errors 0;' $@) -eq 1
	grep -q '^BENCH PASS' $@
	$(no_second_module) $@
	test -f $(@D)/$*.violations
	$(PYTHON) $(SCRIPTS)/sdf_violations.py $@ $(@D)/$*.violations --from-ps $(SDF_SIM_FROM_PS) \
		--latency-ps $(SDF_SIM_LATENCY_PS)
	touch $@.passed

# every check must fail on its bad input, the scan bench also on a chain one flop
# longer than the layout's, and the netlist check with supplies must pass its
# good case beside its bad ones
CASES := $(CHECKS_ROOT)/tests/cases/checks
VIEW_CASES := $(CHECKS_ROOT)/tests/cases/views
SUPPLY_CASES := $(CHECKS_ROOT)/tests/cases/supply
SDF_CASES := $(CHECKS_ROOT)/tests/cases/sdf
supply_case = $(PYTHON) $(SCRIPTS)/check_supply.py $(SUPPLY_CASES)/$(1).v $(SUPPLY_CASES)/supply_case_final.v \
	--level-lef $(SUPPLY_CASES)/supply_case.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --summary $(CASE_DIR)/$(1).json
CASE_DIR := $(CHECK_DIR)/cases
CASE_RTL = $(subst rtl/mbf_out_queue.sv,tests/cases/checks/out_queue_held_no_reset.sv,$(TOP_RTL))

# the power breakdown of a tile's sign-off run, which fails with exit 1 and
# its own message on each bad table and on a missing netlist
POWER_CASES := $(CHECKS_ROOT)/tests/cases/power_breakdown
power_case = $(PYTHON) $(SCRIPTS)/power_breakdown.py --instances $(POWER_CASES)/$(1).tsv \
	--netlist $(POWER_CASES)/$(2) --liberty $(call cell_lib,typ) \
	--out-json $(CASE_DIR)/power_$(1).json --out-rst $(CASE_DIR)/power_$(1).rst
power_fails = $(call power_case,$(1),$(2)) 2> $(CASE_DIR)/power_$(1).err; \
	test $$? -eq 1 && grep -q '$(3)' $(CASE_DIR)/power_$(1).err

# the reset assertion on short logs, each of which must fail with its own message
RESET_CASES := $(CHECKS_ROOT)/tests/cases/reset_assertion
reset_case = $(PYTHON) $(SCRIPTS)/check_reset_assertion.py $(RESET_CASES)/$(1).log --bound 4.8 --margin 0.3 \
	--port rst_n --port reg_rst_n --group u_out_queue --group u_tile0 --output rst_n:out_valid \
	--output reg_rst_n:s_axi_awready --summary $(CASE_DIR)/reset_$(1).json
reset_fails = $(call reset_case,$(1)) > /dev/null 2> $(CASE_DIR)/reset_$(1).err; \
	test $$? -eq 1 && grep -q '$(2)' $(CASE_DIR)/reset_$(1).err

.PHONY: reset-assertion-cases
reset-assertion-cases:
	@mkdir -p $(CASE_DIR)
	$(call reset_case,good)
	$(call reset_fails,late,assert later than 4.500 ns)
	$(call reset_fails,untimed,neither timed from a reset port nor tied)
	$(call reset_fails,other_source,from another source than the reset ports)
	$(call reset_fails,no_such,No such file or directory)
	$(call reset_fails,truncated,did not load its design or did not finish)
	$(call reset_fails,crashed,did not load its design or did not finish)
	$(call reset_fails,unparsed,unparsed line)
	$(call reset_fails,no_results,0 lines counting the reset pins)
	$(call reset_fails,output_late,takes its reset value 5.312 ns)
	$(call reset_fails,output_unreached,does not reach the output s_axi_awready)
	$(call reset_case,synchronous)
	$(call reset_fails,synchronous_reached,counted as cleared at a clock edge and also)
	@echo "the reset assertion check failed on each bad input"

# the SDF runs' violations against the reset windows, each bad input failing
SDF_VIOLATION_CASES := $(CHECKS_ROOT)/tests/cases/sdf_violations
sdf_violations_case = $(PYTHON) $(SCRIPTS)/sdf_violations.py $(SDF_VIOLATION_CASES)/$(1) \
	$(SDF_VIOLATION_CASES)/$(2) --from-ps 352000 --latency-ps 4000
sdf_violations_fails = $(call sdf_violations_case,$(1),$(2)) > /dev/null 2> $(CASE_DIR)/sdf_violations_$(2).err; \
	test $$? -eq 1 && grep -q '$(3)' $(CASE_DIR)/sdf_violations_$(2).err

.PHONY: checks-cases
checks-cases:
	@mkdir -p $(CASE_DIR)
	$(call sdf_violations_case,run.log,inside.violations)
	$(call sdf_violations_fails,run.log,outside.violations,outside the reset windows)
	$(call sdf_violations_fails,run.log,no_header.violations,no header of the columns)
	$(call sdf_violations_fails,run.log,unparsed.violations,unparsed line)
	$(call sdf_violations_fails,bad_fall.log,inside.violations,unparsed line)
	$(call sdf_violations_fails,run.log,no_such.violations,No such file)
	! $(MAKE) -f $(CHECKS_MAKEFILE) check-scan-tile CHECK_DIR=$(CASE_DIR) SCAN_TILE_DEF=$(CASES)/scan_chain_broken.def
	! $(MAKE) -f $(CHECKS_MAKEFILE) check-scan-tile CHECK_DIR=$(CASE_DIR) SCAN_SIM_ARGS=+offset=1
	! $(MAKE) -f $(CHECKS_MAKEFILE) check-xprop-rtl CHECK_DIR=$(CASE_DIR) XPROP_RTL="$(CASE_RTL)"
	! $(PYTHON) $(SCRIPTS)/check_timing.py $(CASES)/timing_negative_slack.log --summary $(CASE_DIR)/timing.json
	! $(PYTHON) $(SCRIPTS)/check_utilization.py $(CASES)/utilization_sparse.def $(addprefix --lef ,$(CELL_LEFS)) \
		--target $(UTILIZATION_TARGET) --band $(UTILIZATION_BAND) --summary $(CASE_DIR)/utilization.json
	! $(PYTHON) $(SCRIPTS)/check_clocks.py tile=$(CASES)/clocks_no_arrival.log --summary $(CASE_DIR)/clocks.json
	! $(PYTHON) $(SCRIPTS)/check_power.py --idle $(CASES)/power_idle_busy.log --workload $(CASES)/power_workload.log \
		--limit $(IDLE_POWER_LIMIT) --summary $(CASE_DIR)/power.json
	! $(PYTHON) $(SCRIPTS)/check_regfile.py $(CASES)/utilization_sparse.def --paths $(CASES)/regfile_negative_slack.log \
		$(addprefix --lef ,$(CELL_LEFS)) --summary $(CASE_DIR)/regfile.json
	! $(PYTHON) $(SCRIPTS)/same_layout.py $(CASES)/utilization_sparse.def $(CASES)/scan_chain_broken.def
	! $(PYTHON) $(SCRIPTS)/check_gating.py --idle $(CASES)/gating_idle_running.tcl --workload $(CASES)/gating_workload.tcl \
		--top-netlist $(CASES)/gating_top.v --tile-netlist $(CASES)/gating_tile.v --tiles u_tile0 u_tile1 \
		$(addprefix --stopped ,$(GATES_STOPPED)) $(addprefix --quiet ,$(GATES_QUIET)) --summary $(CASE_DIR)/gating.json
	! $(PYTHON) $(SCRIPTS)/check_views.py $(VIEW_CASES)/tile_hold_lowered.lib=$(VIEW_CASES)/tile_paths.log \
		$(VIEW_TOLERANCE) --summary $(CASE_DIR)/views.json
	$(call supply_case,supply_case)
	! $(call supply_case,supply_case_swapped)
	! $(call supply_case,supply_case_rewired)
	! $(PYTHON) $(SCRIPTS)/check_sdf.py $(SDF_CASES)/tile_unannotated.log=$(SDF_CASES)/tile_report.json \
		$(VIEW_TOLERANCE) --summary $(CASE_DIR)/sdf_unannotated.json
	! $(PYTHON) $(SCRIPTS)/check_sdf.py $(SDF_CASES)/tile_setup_moved.log=$(SDF_CASES)/tile_report.json \
		$(VIEW_TOLERANCE) --summary $(CASE_DIR)/sdf_setup_moved.json
	! $(MAKE) --no-print-directory -f Makefile ci-tools EQCHECK=$(CASE_DIR)/no-such-tool
	$(call power_case,good,tile_small.v)
	$(call power_fails,missing_column,tile_small.v,missing column leakage_w)
	$(call power_fails,not_in_netlist,tile_small.v,is not in the netlist)
	$(call power_fails,bad_number,tile_small.v,could not convert)
	$(call power_fails,parts_off,tile_small.v,not the sum of its parts)
	$(call power_fails,good,no_such.v,no such file)
	$(MAKE) -f $(CHECKS_MAKEFILE) reset-assertion-cases
	@echo "every check failed on its bad input"

FORCE:

.SECONDARY:
