GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
POPPY ?= poppy
PYTHON ?= python3

SYNTH_DIR := build/synth

# sources from the design descriptions, or every file of a level while those are missing
MBF_TILE_RTL := rtl/mbf_tile.sv $(wildcard rtl/mbf_tile_*.sv) rtl/mbf_delay_state.sv rtl/mbf_regfile.sv \
    rtl/mbf_interp.sv rtl/mbf_beam_sum.sv rtl/mbf_clock_gate.sv
MBF_TOP_RTL := $(wildcard rtl/*.sv)
design_files = $(if $(wildcard designs/$(1).json),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json),$(2))
MBF_TILE_FILES = $(call design_files,mbf_tile,$(MBF_TILE_RTL))
MBF_TOP_FILES = $(call design_files,mbf_top,$(MBF_TOP_RTL))

# NAME=VALUE words for the tile's parameters, e.g. HISTORY_DEPTH=10 for a trial
MBF_TILE_PARAMETERS ?=

.PHONY: synth synth-tile synth-top eqcheck-tile eqcheck-top

synth: synth-tile synth-top
synth-tile: $(SYNTH_DIR)/mbf_tile/synth.v
synth-top: $(SYNTH_DIR)/mbf_top/synth.v

$(SYNTH_DIR)/mbf_tile/synth.v: tools/synth.tcl $(wildcard constraints/mbf_tile.*.sdc) $(MBF_TILE_FILES)
	@mkdir -p $(@D)
	rm -f $@
	$(GATESYN) tools/synth.tcl mbf_tile $(@D) $(MBF_TILE_PARAMETERS) $(MBF_TILE_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }
	grep -E 'FLOW-04[0-2]' $(@D)/synth.log
	cp constraints/mbf_tile.func.sdc constraints/mbf_tile.shift.sdc constraints/mbf_tile.flow.sdc $(@D)/

$(SYNTH_DIR)/mbf_top/synth.v: tools/synth.tcl $(wildcard constraints/mbf_top.*.sdc) $(MBF_TOP_FILES)
	@mkdir -p $(@D)
	rm -f $@
	$(GATESYN) tools/synth.tcl mbf_top $(@D) $(MBF_TOP_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }
	grep -E 'FLOW-04[0-2]' $(@D)/synth.log
	cp constraints/mbf_top.func.sdc constraints/mbf_top.shift.sdc constraints/mbf_top.flow.sdc $(@D)/

# equivalence against the RTL; NETLIST=... proves a placed or routed netlist instead, without the synthesis hints
MBF_TILE_NETLIST ?= $(SYNTH_DIR)/mbf_tile/synth.v
MBF_TOP_NETLIST ?= $(SYNTH_DIR)/mbf_top/synth.v

eqcheck-tile: $(MBF_TILE_NETLIST)
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(PYTHON) tools/eqcheck_job.py mbf_tile $(MBF_TILE_NETLIST) $(SYNTH_DIR)/mbf_tile/eqcheck \
	    $(if $(filter $(SYNTH_DIR)/%,$(MBF_TILE_NETLIST)),--hints $(SYNTH_DIR)/mbf_tile/stages) \
	    $(addprefix --parameter ,$(MBF_TILE_PARAMETERS)) $(MBF_TILE_FILES)

eqcheck-top: $(MBF_TOP_NETLIST)
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(PYTHON) tools/eqcheck_job.py mbf_top $(MBF_TOP_NETLIST) $(SYNTH_DIR)/mbf_top/eqcheck \
	    $(if $(filter $(SYNTH_DIR)/%,$(MBF_TOP_NETLIST)),--hints $(SYNTH_DIR)/mbf_top/stages) $(MBF_TOP_FILES)

# ECO 1: the patched copy of the RTL (make eco1-source) synthesized as the top
# is, which the ECO takes its new logic from and sign-off proves its layout against
ECO1_SYNTH_DIR := build/eco1/synth/mbf_top
ECO1_TOP_FILES = $(addprefix build/eco1/source/,$(MBF_TOP_FILES))

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH_DIR)/synth.v

$(ECO1_SYNTH_DIR)/synth.v: tools/synth.tcl $(wildcard constraints/mbf_top.*.sdc) build/eco1/source/patched.txt
	@mkdir -p $(@D)
	rm -f $@
	$(GATESYN) tools/synth.tcl mbf_top $(@D) $(ECO1_TOP_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }
	grep -E 'FLOW-04[0-2]' $(@D)/synth.log

# the ECO's final netlist against the patched RTL
ECO1_FINAL_NETLIST ?= build/flow/results/ihp-sg13g2/mbf_top/eco1/6_final.v

.PHONY: eqcheck-eco1
eqcheck-eco1: $(ECO1_FINAL_NETLIST)
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(PYTHON) tools/eqcheck_job.py mbf_top $(ECO1_FINAL_NETLIST) \
	    $(ECO1_SYNTH_DIR)/eqcheck $(ECO1_TOP_FILES)

# ECO 3's final netlist against the RTL of release 1.1's top, which it keeps
ECO3_FINAL_NETLIST ?= build/flow/results/ihp-sg13g2/mbf_top/eco3/6_final.v

.PHONY: eqcheck-eco3
eqcheck-eco3: $(ECO3_FINAL_NETLIST)
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(PYTHON) tools/eqcheck_job.py mbf_top $(ECO3_FINAL_NETLIST) \
	    build/eco3/eqcheck $(ECO1_TOP_FILES)

# ECO 4: the files of designs/mbf_top_eco4.json (release 1.4's top with the
# mends of eco/eco4, from make eco4-source), synthesized as the top is, and the
# final netlist of its layout against them
ECO4_SYNTH_DIR := build/eco4/synth/mbf_top
MBF_TOP_ECO4_FILES = $(call design_files,mbf_top_eco4,)
ECO4_FINAL_NETLIST ?= build/flow/results/ihp-sg13g2/mbf_top/eco4/6_final.v

.PHONY: eco4-synth eqcheck-eco4-synth eqcheck-eco4
eco4-synth: $(ECO4_SYNTH_DIR)/synth.v

$(ECO4_SYNTH_DIR)/synth.v: tools/synth.tcl $(wildcard constraints/mbf_top.*.sdc) $(MBF_TOP_ECO4_FILES) | build/eco4/source/patched.txt
	@mkdir -p $(@D)
	rm -f $@
	$(GATESYN) tools/synth.tcl mbf_top $(@D) $(MBF_TOP_ECO4_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }
	grep -E 'FLOW-04[0-2]' $(@D)/synth.log

eqcheck-eco4-synth: $(ECO4_SYNTH_DIR)/synth.v
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(PYTHON) tools/eqcheck_job.py mbf_top $< $(ECO4_SYNTH_DIR)/eqcheck \
	    --hints $(ECO4_SYNTH_DIR)/stages $(MBF_TOP_ECO4_FILES)

eqcheck-eco4: $(ECO4_FINAL_NETLIST)
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(PYTHON) tools/eqcheck_job.py mbf_top $(ECO4_FINAL_NETLIST) \
	    build/eco4/eqcheck $(MBF_TOP_ECO4_FILES)

# release 1.3's low-power tile: the files of designs/mbf_tile_lp.json,
# synthesized as the tile is
LP_SYNTH_DIR := build/lp/synth/mbf_tile
MBF_TILE_LP_FILES = $(call design_files,mbf_tile_lp,)

.PHONY: lp-synth eqcheck-lp
lp-synth: $(LP_SYNTH_DIR)/synth.v

$(LP_SYNTH_DIR)/synth.v: tools/synth.tcl $(wildcard constraints/mbf_tile.*.sdc) $(MBF_TILE_LP_FILES)
	@mkdir -p $(@D)
	rm -f $@
	$(GATESYN) tools/synth.tcl mbf_tile $(@D) $(MBF_TILE_LP_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }
	grep -E 'FLOW-04[0-2]' $(@D)/synth.log
	cp constraints/mbf_tile.func.sdc constraints/mbf_tile.shift.sdc constraints/mbf_tile.flow.sdc $(@D)/

eqcheck-lp: $(LP_SYNTH_DIR)/synth.v
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(PYTHON) tools/eqcheck_job.py mbf_tile $(LP_SYNTH_DIR)/synth.v $(LP_SYNTH_DIR)/eqcheck \
	    --hints $(LP_SYNTH_DIR)/stages $(MBF_TILE_LP_FILES)

# The 120 MHz grade: the files of designs/mbf_tile_120.json and
# mbf_top_120.json, synthesized against the grade's constraints. G120_RTL=r14
# takes release 1.4's files instead (designs/mbf_tile_lp.json and
# mbf_top_eco3.json), which shows the misses before the grade's RTL changes.
G120_RTL ?= g120
G120_SYNTH_DIR = build/$(G120_RTL)/synth
MBF_TILE_120_FILES = $(if $(filter r14,$(G120_RTL)),$(MBF_TILE_LP_FILES),$(call design_files,mbf_tile_120,))
MBF_TOP_120_FILES = $(if $(filter r14,$(G120_RTL)),$(ECO1_TOP_FILES),$(call design_files,mbf_top_120,))

.PHONY: g120-synth g120-synth-tile g120-synth-top eqcheck-g120-tile eqcheck-g120-top
g120-synth: g120-synth-tile g120-synth-top
g120-synth-tile: $(G120_SYNTH_DIR)/mbf_tile/synth.v
g120-synth-top: $(G120_SYNTH_DIR)/mbf_top/synth.v

$(G120_SYNTH_DIR)/mbf_tile/synth.v: tools/synth.tcl constraints/mbf_tile_120.flow.sdc $(MBF_TILE_120_FILES)
	@mkdir -p $(@D)
	rm -f $@
	$(GATESYN) tools/synth.tcl mbf_tile $(@D) constraints/mbf_tile_120.flow.sdc $(MBF_TILE_120_FILES) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }
	grep -E 'FLOW-04[0-2]' $(@D)/synth.log

$(G120_SYNTH_DIR)/mbf_top/synth.v: tools/synth.tcl constraints/mbf_top_120.flow.sdc $(MBF_TOP_120_FILES)
	@mkdir -p $(@D)
	rm -f $@
	$(GATESYN) tools/synth.tcl mbf_top $(@D) constraints/mbf_top_120.flow.sdc $(MBF_TOP_120_FILES) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }
	grep -E 'FLOW-04[0-2]' $(@D)/synth.log

# the grade's synthesized netlists against their RTL
eqcheck-g120-tile: $(G120_SYNTH_DIR)/mbf_tile/synth.v
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(PYTHON) tools/eqcheck_job.py mbf_tile $< $(G120_SYNTH_DIR)/mbf_tile/eqcheck \
	    --hints $(G120_SYNTH_DIR)/mbf_tile/stages $(MBF_TILE_120_FILES)

eqcheck-g120-top: $(G120_SYNTH_DIR)/mbf_top/synth.v
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(PYTHON) tools/eqcheck_job.py mbf_top $< $(G120_SYNTH_DIR)/mbf_top/eqcheck \
	    --hints $(G120_SYNTH_DIR)/mbf_top/stages $(MBF_TOP_120_FILES)

# the grade's final netlists against its RTL
G120_TILE_FINAL_NETLIST ?= build/flow/results/ihp-sg13g2/mbf_tile/g120/6_final.v
G120_TOP_FINAL_NETLIST ?= build/flow/results/ihp-sg13g2/mbf_top/g120/6_final.v

.PHONY: eqcheck-g120-final
eqcheck-g120-final: $(G120_TILE_FINAL_NETLIST) $(G120_TOP_FINAL_NETLIST)
	status=0; \
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(PYTHON) tools/eqcheck_job.py mbf_tile $(G120_TILE_FINAL_NETLIST) \
	    build/g120/eqcheck/mbf_tile $(MBF_TILE_120_FILES) || status=1; \
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(PYTHON) tools/eqcheck_job.py mbf_top $(G120_TOP_FINAL_NETLIST) \
	    build/g120/eqcheck/mbf_top $(MBF_TOP_120_FILES) || status=1; \
	exit $$status
