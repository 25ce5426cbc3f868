PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 8

.DEFAULT_GOAL := help

include tools/tools.mk
include tools/pnr.mk
include tools/ci.mk

.PHONY: help model vectors docs bench place layout views signoff record checks-cases handoff handoff-1.4 handoff-1.3 handoff-1.2 handoff-1.1
.PHONY: handoff-1.0 clean

help:
	@echo "make model      reference model self-checks"
	@echo "make vectors    regenerate the bench's vectors from the model"
	@echo "make docs       build the documents (HTML in build/doc)"
	@echo "make bench      sign-off's lock, design and bench checks at both levels"
	@echo "make synth      synthesize both levels"
	@echo "make place      both levels through placement"
	@echo "make layout     both levels to GDS, with the views of both"
	@echo "make views      copy the views and hand-off SDC of both levels into views/ to be committed"
	@echo "make signoff    layouts from a clean checkout, the whole sign-off at the release bars and the project's own checks"
	@echo "make record     whole sign-off runs of both levels that write runs/signoff.csv"
	@echo "make checks-cases  the project's own checks, each on its bad input"
	@echo "make handoff    views, netlists, parasitics, SDF and SDC of release 1.6 at 104 MHz, with a manifest, in build/handoff/release-1.6"
	@echo "                (handoff-1.4 to handoff-1.0: those releases)"
	@echo "make handoff-checks  the netlists with supplies and the SDF of the package's levels as the chip takes them"
	@echo "make handoff-sim     a test of the bench on the package's netlists with the SDF, slow and fast corners"
	@echo "make antenna    the stricter antenna check on the top's GDS (antenna-eco1: the ECO's; antenna-case: on its bad inputs)"
	@echo "make antenna-headroom  the antenna check at 0.9 of the limits on ANTENNA_GDS (antenna-gates: where its gates are)"
	@echo "make base-xor   XOR below Metal1 of XOR_BEFORE and XOR_AFTER (xor-case: on its bad inputs)"
	@echo "make layout-eco1  ECO 1 (WORDS_DROPPED) on the routed top, with its views (views-eco1 copies them into views/)"
	@echo "make signoff-eco1 the ECO's sign-off and the project's checks on its layout (make signoff runs it too)"
	@echo "make layout-eco2  ECO 2 (antenna margin) on the routed top of release 1.1, with its views"
	@echo "make signoff-eco2 ECO 2's sign-off, the project's checks and the stricter antenna check on its layout"
	@echo "make layout-lp  the low-power tile and the top of release 1.2 over it, with their views (views-lp copies them)"
	@echo "make signoff-lp their sign-off, the project's checks and the stricter antenna check on the pair"
	@echo "make layout-eco3  ECO 3 (the reset networks) on the routed top of release 1.3, with its views (views-eco3)"
	@echo "make signoff-eco3 its sign-off, the project's checks, the reset assertion check and the stricter antenna check"
	@echo "make layout-eco4  ECO 4 (release 1.6 at 104 MHz), release 1.4's top with the mends laid out afresh (views-eco4)"
	@echo "make signoff-eco4 its sign-off, the project's checks, the reset assertion check, equivalence and the antenna check"
	@echo "make mends-case each mend of release 1.6 taken back: its test or assertion must fail"
	@echo "make layout-120 the 120 MHz grade's tile and top, with their views (views-120 copies them into views/)"
	@echo "make signoff-120 the grade's sign-off at both levels, the project's checks and the stricter antenna check"
	@echo "make handoff-120 the grade's package in build/handoff/release-1.6-120 (handoff-checks-120, handoff-sim-120)"
	@echo "make ci         what CI runs"

model:
	$(PYTHON) -m unittest discover model

vectors:
	$(PYTHON) model/gen_vectors.py

docs:
	mkdir -p build/doc
	for document in doc/*.rst; do \
		$(PYTHON) -m docutils --halt=warning $$document build/doc/$$(basename $$document .rst).html || exit 1; \
	done

bench:
	$(SIGNOFF) run signoff/mbf_tile.toml --only lock,design,bench -j $(JOBS) --out build/bench_tile
	$(SIGNOFF) run signoff/mbf_top.toml --only lock,design,bench -j $(JOBS) --out build/bench_top

place: synth
	$(MAKE) tile-report tile-check top-report top-check

layout: synth
	$(MAKE) tile-final tile-views top-final top-views tile-handoff top-handoff

# The committed views of both levels, which sign-off holds equal to the ones
# that the layout has just built
VIEW_FILES = $(1).lef $(1)_slow.lib $(1)_typ.lib $(1)_fast.lib $(1).func.sdc $(1).shift.sdc

views: layout
	for level in mbf_tile mbf_top; do \
		mkdir -p views/$$level || exit 1; \
		for file in $(call VIEW_FILES,$${level}); do \
			cp $(PNR_WORK)/results/ihp-sg13g2/$$level/base/$$file views/$$level/ || exit 1; \
		done; \
	done

# Every level is judged even when another fails, each with the project's own
# checks, so that one run shows every miss: release 1.6's levels first, then
# the earlier releases'. The make fails if any step failed.
signoff: layout
	status=0; \
	$(MAKE) signoff-120 || status=1; \
	$(MAKE) signoff-lp || status=1; \
	$(MAKE) signoff-eco4 || status=1; \
	$(SIGNOFF) run signoff/mbf_tile.toml -j $(JOBS) --release --out build/signoff/mbf_tile || status=1; \
	$(SIGNOFF) run signoff/mbf_top.toml -j $(JOBS) --release --out build/signoff/mbf_top || status=1; \
	$(MAKE) -k -f tools/checks.mk checks SIGNOFF_TILE=$(abspath build/signoff/mbf_tile) \
		SIGNOFF_TOP=$(abspath build/signoff/mbf_top) || status=1; \
	$(MAKE) signoff-eco1 || status=1; \
	$(MAKE) signoff-eco2 || status=1; \
	$(MAKE) signoff-eco3 || status=1; \
	exit $$status

# After a change that moves the main figures, whole runs of both levels that
# write them to runs/signoff.csv, which the release runs then compare with
record: layout
	$(SIGNOFF) run signoff/mbf_tile.toml -j $(JOBS) --record --out build/signoff/mbf_tile
	$(SIGNOFF) run signoff/mbf_top.toml -j $(JOBS) --record --out build/signoff/mbf_top
	$(MAKE) layout-eco1
	$(SIGNOFF) run signoff/mbf_top_eco1.toml -j $(JOBS) --record --out build/signoff/mbf_top_eco1
	$(MAKE) layout-eco2
	$(SIGNOFF) run signoff/mbf_top_eco2.toml -j $(JOBS) --record --out build/signoff/mbf_top_eco2
	$(MAKE) layout-lp
	$(SIGNOFF) run signoff/mbf_tile_lp.toml -j $(JOBS) --record --out build/signoff/mbf_tile_lp
	$(SIGNOFF) run signoff/mbf_top_lp.toml -j $(JOBS) --record --out build/signoff/mbf_top_lp
	$(MAKE) layout-eco3
	$(SIGNOFF) run signoff/mbf_top_eco3.toml -j $(JOBS) --record --out build/signoff/mbf_top_eco3
	$(MAKE) layout-eco4
	$(SIGNOFF) run signoff/mbf_top_eco4.toml -j $(JOBS) --record --out build/signoff/mbf_top_eco4
	$(MAKE) layout-120
	$(SIGNOFF) run signoff/mbf_tile_120.toml -j $(JOBS) --record --out build/signoff/mbf_tile_120
	$(SIGNOFF) run signoff/mbf_top_120.toml -j $(JOBS) --record --out build/signoff/mbf_top_120

# the project's own checks, each on its bad input
checks-cases:
	$(MAKE) -f tools/checks.mk checks-cases
	$(MAKE) regs-proof-case
	$(MAKE) grade-checks-case
	$(MAKE) mends-case

# A missing file stops the copy, and the manifest fails on any file that is
# missing, empty or not the same as its source. Each release has its own
# folder, and its sign-off runs are read from HANDOFF_SIGNOFF.
HANDOFF ?= build/handoff
HANDOFF_SIGNOFF ?= build/signoff

# one level's files: package folder, level, flow variant
handoff_level = results=$(PNR_WORK)/results/ihp-sg13g2/$(2)/$(3); \
	mkdir -p $(1)/$(2) || exit 1; \
	cp $$results/6_final.gds $(1)/$(2)/$(2).gds || exit 1; \
	cp $$results/$(2)_final.v $(1)/$(2)/$(2).v || exit 1; \
	cp $$results/$(2)_sim.v $$results/$(2).lef $(1)/$(2)/ || exit 1; \
	for corner in slow typ fast; do \
		cp $$results/$(2)_$$corner.lib $$results/$(2)_$$corner.spef $(1)/$(2)/ || exit 1; \
	done; \
	cp $$results/$(2).func.sdc $$results/$(2).shift.sdc $(1)/$(2)/

# Release 1.2 adds each level's netlist with supplies and its SDF at each
# corner. Its top is ECO 2's over release 1.0's tile. Release 1.3 packs the
# low-power tile and the top of release 1.2 over it, release 1.4 the same
# tile and ECO 3's top, and release 1.6 the same tile and ECO 4's top.
HANDOFF_TILE_RESULTS = $(PNR_WORK)/results/ihp-sg13g2/mbf_tile/base
HANDOFF_TOP_RESULTS = $(PNR_WORK)/results/ihp-sg13g2/mbf_top/eco2
LP_TILE_FINAL = $(PNR_WORK)/results/ihp-sg13g2/mbf_tile/lp
LP_TOP_FINAL = $(PNR_WORK)/results/ihp-sg13g2/mbf_top/lp
ECO3_TOP_FINAL = $(PNR_WORK)/results/ihp-sg13g2/mbf_top/eco3
ECO4_TOP_FINAL = $(PNR_WORK)/results/ihp-sg13g2/mbf_top/eco4

# a level's netlist with supplies and SDF: package folder, level, flow variant
handoff_timing = results=$(PNR_WORK)/results/ihp-sg13g2/$(2)/$(3); \
	cp $$results/$(2)_supply.v $(1)/$(2)/ || exit 1; \
	for corner in slow typ fast; do \
		cp $$results/$(2)_$$corner.sdf $(1)/$(2)/ || exit 1; \
	done

handoff: layout-eco4
	$(MAKE) handoff-views-eco4
	rm -rf $(HANDOFF)/release-1.6
	$(call handoff_level,$(HANDOFF)/release-1.6,mbf_tile,lp)
	$(call handoff_timing,$(HANDOFF)/release-1.6,mbf_tile,lp)
	$(call handoff_level,$(HANDOFF)/release-1.6,mbf_top,eco4)
	$(call handoff_timing,$(HANDOFF)/release-1.6,mbf_top,eco4)
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)/release-1.6 --release 1.6 --flow $(PNR_WORK) \
		--tile-variant lp --top-variant eco4 --timing --signoff $(HANDOFF_SIGNOFF) --tile-run mbf_tile_lp \
		--top-run mbf_top_eco4

handoff-1.4: layout-eco3
	$(MAKE) handoff-views-eco3
	rm -rf $(HANDOFF)/release-1.4
	$(call handoff_level,$(HANDOFF)/release-1.4,mbf_tile,lp)
	$(call handoff_timing,$(HANDOFF)/release-1.4,mbf_tile,lp)
	$(call handoff_level,$(HANDOFF)/release-1.4,mbf_top,eco3)
	$(call handoff_timing,$(HANDOFF)/release-1.4,mbf_top,eco3)
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)/release-1.4 --release 1.4 --flow $(PNR_WORK) \
		--tile-variant lp --top-variant eco3 --timing --signoff $(HANDOFF_SIGNOFF) --tile-run mbf_tile_lp \
		--top-run mbf_top_eco3

handoff-1.3: layout-lp
	$(MAKE) handoff-views-lp
	rm -rf $(HANDOFF)/release-1.3
	$(call handoff_level,$(HANDOFF)/release-1.3,mbf_tile,lp)
	$(call handoff_timing,$(HANDOFF)/release-1.3,mbf_tile,lp)
	$(call handoff_level,$(HANDOFF)/release-1.3,mbf_top,lp)
	$(call handoff_timing,$(HANDOFF)/release-1.3,mbf_top,lp)
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)/release-1.3 --release 1.3 --flow $(PNR_WORK) \
		--tile-variant lp --top-variant lp --timing --signoff $(HANDOFF_SIGNOFF) --tile-run mbf_tile_lp \
		--top-run mbf_top_lp

handoff-1.2: layout layout-eco2
	$(MAKE) handoff-views
	rm -rf $(HANDOFF)/release-1.2
	$(call handoff_level,$(HANDOFF)/release-1.2,mbf_tile,base)
	$(call handoff_timing,$(HANDOFF)/release-1.2,mbf_tile,base)
	$(call handoff_level,$(HANDOFF)/release-1.2,mbf_top,eco2)
	$(call handoff_timing,$(HANDOFF)/release-1.2,mbf_top,eco2)
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)/release-1.2 --release 1.2 --flow $(PNR_WORK) \
		--top-variant eco2 --timing --signoff $(HANDOFF_SIGNOFF) --tile-run mbf_tile \
		--top-run mbf_top_eco2

# release 1.1: the tile of release 1.0 and the top after ECO 1
handoff-1.1: layout layout-eco1
	rm -rf $(HANDOFF)/release-1.1
	$(call handoff_level,$(HANDOFF)/release-1.1,mbf_tile,base)
	$(call handoff_level,$(HANDOFF)/release-1.1,mbf_top,eco1)
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)/release-1.1 --release 1.1 --flow $(PNR_WORK) \
		--top-variant eco1 --signoff $(HANDOFF_SIGNOFF) --tile-run mbf_tile --top-run mbf_top_eco1

handoff-1.0: layout
	rm -rf $(HANDOFF)/release-1.0
	$(call handoff_level,$(HANDOFF)/release-1.0,mbf_tile,base)
	$(call handoff_level,$(HANDOFF)/release-1.0,mbf_top,base)
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)/release-1.0 --release 1.0 --flow $(PNR_WORK) \
		--signoff $(HANDOFF_SIGNOFF) --tile-run mbf_tile --top-run mbf_top

# The SDF of each release's tile and top at each corner. The netlists with
# supplies come with the other hand-off netlists of the layout.
.PHONY: handoff-views handoff-views-lp handoff-views-eco3 handoff-views-eco4 handoff-checks handoff-sim handoff-sim-all

handoff-views: $(HANDOFF_TILE_RESULTS)/mbf_tile_slow.sdf $(HANDOFF_TOP_RESULTS)/mbf_top_slow.sdf
handoff-views-lp: $(LP_TILE_FINAL)/mbf_tile_slow.sdf $(LP_TOP_FINAL)/mbf_top_slow.sdf
handoff-views-eco3: $(LP_TILE_FINAL)/mbf_tile_slow.sdf $(ECO3_TOP_FINAL)/mbf_top_slow.sdf
handoff-views-eco4: $(LP_TILE_FINAL)/mbf_tile_slow.sdf $(ECO4_TOP_FINAL)/mbf_top_slow.sdf

# The new views as the chip takes them: the netlists with supplies against the
# final ones and the LEF, and the SDF in the timer against the sign-off runs
# of the release's tile and top. HANDOFF_RELEASE=1.2 checks release 1.2's,
# whose bench is release 1.1's, which ECO 2 keeps (designs/mbf_top_eco1.json).
HANDOFF_RELEASE ?= 1.6
HANDOFF_CHECK_DIR ?= build/checks_handoff
ifeq ($(HANDOFF_RELEASE),1.2)
HANDOFF_CHECK_VIEWS = handoff-views
HANDOFF_CHECKS = $(MAKE) -f tools/checks.mk CHECK_DIR=$(abspath $(HANDOFF_CHECK_DIR)) \
	TILE_FINAL=$(abspath $(HANDOFF_TILE_RESULTS)) TOP_FINAL=$(abspath $(HANDOFF_TOP_RESULTS)) \
	SIGNOFF_TILE=$(abspath $(HANDOFF_SIGNOFF)/mbf_tile) SIGNOFF_TOP=$(abspath $(HANDOFF_SIGNOFF)/mbf_top_eco2) \
	CHECK_DESIGN=mbf_top_eco1
else ifeq ($(HANDOFF_RELEASE),1.3)
HANDOFF_CHECK_VIEWS = handoff-views-lp
HANDOFF_CHECKS = $(MAKE) -f tools/checks.mk CHECK_DIR=$(abspath $(HANDOFF_CHECK_DIR)) \
	TILE_FINAL=$(abspath $(LP_TILE_FINAL)) TOP_FINAL=$(abspath $(LP_TOP_FINAL)) \
	SIGNOFF_TILE=$(abspath $(HANDOFF_SIGNOFF)/mbf_tile_lp) SIGNOFF_TOP=$(abspath $(HANDOFF_SIGNOFF)/mbf_top_lp) \
	CHECK_DESIGN=mbf_top_lp
else ifeq ($(HANDOFF_RELEASE),1.4)
HANDOFF_CHECK_VIEWS = handoff-views-eco3
HANDOFF_CHECKS = $(MAKE) -f tools/checks.mk CHECK_DIR=$(abspath $(HANDOFF_CHECK_DIR)) \
	TILE_FINAL=$(abspath $(LP_TILE_FINAL)) TOP_FINAL=$(abspath $(ECO3_TOP_FINAL)) \
	SIGNOFF_TILE=$(abspath $(HANDOFF_SIGNOFF)/mbf_tile_lp) SIGNOFF_TOP=$(abspath $(HANDOFF_SIGNOFF)/mbf_top_eco3) \
	CHECK_DESIGN=mbf_top_eco3
else
HANDOFF_CHECK_VIEWS = handoff-views-eco4
HANDOFF_CHECKS = $(MAKE) -f tools/checks.mk CHECK_DIR=$(abspath $(HANDOFF_CHECK_DIR)) \
	TILE_FINAL=$(abspath $(LP_TILE_FINAL)) TOP_FINAL=$(abspath $(ECO4_TOP_FINAL)) \
	SIGNOFF_TILE=$(abspath $(HANDOFF_SIGNOFF)/mbf_tile_lp) SIGNOFF_TOP=$(abspath $(HANDOFF_SIGNOFF)/mbf_top_eco4) \
	CHECK_DESIGN=mbf_top_eco4
endif

handoff-checks: $(HANDOFF_CHECK_VIEWS)
	status=0; \
	$(HANDOFF_CHECKS) -k check-supply || status=1; \
	$(HANDOFF_CHECKS) check-sdf || status=1; \
	exit $$status

# a short test of the bench on the netlists with the SDF, slow and fast corners
handoff-sim: $(HANDOFF_CHECK_VIEWS) eco4-source
	$(HANDOFF_CHECKS) sim-sdf

# every test of the bench on the netlists with the SDF, slow and fast corners
handoff-sim-all: $(HANDOFF_CHECK_VIEWS) eco4-source
	$(HANDOFF_CHECKS) -k sim-sdf-all

clean:
	rm -rf build/synth build/flow build/ci build/signoff build/handoff build/doc

# The stricter antenna check on the top's GDS. A ratio up to 220 may stand when
# signoff/antenna_allow.txt lists it. The check exits with 1 on markers and with
# 2 when it cannot judge, so the cases below take only 1 as the failure.
ANTENNA_DIR := build/antenna
ANTENNA_CASES := tests/cases/antenna
ANTENNA_THREADS ?= 4
ANTENNA_CHECK = $(PYTHON) scripts/antenna_strict.py --threads $(ANTENNA_THREADS)

.PHONY: antenna antenna-eco1 antenna-case

antenna:
	$(ANTENNA_CHECK) --gds $(PNR_WORK)/results/ihp-sg13g2/mbf_top/base/6_final.gds --top mbf_top \
		--allow signoff/antenna_allow.txt --out $(ANTENNA_DIR)/mbf_top

antenna-eco1:
	$(ANTENNA_CHECK) --gds $(PNR_WORK)/results/ihp-sg13g2/mbf_top/eco1/6_final.gds --top mbf_top \
		--allow signoff/antenna_allow.txt --out $(ANTENNA_DIR)/mbf_top_eco1

# The bad case fails on four nets: the bare one, the one whose driver joins on
# Metal4, the block's input without a diode and the net inside the block. The
# two nets with a diode on Metal2 pass. The headroom case has one input at a
# ratio of 190, which passes at 0.9 of the limits and fails with --fail-near
# unless a near list names it.
antenna-case:
	$(PYTHON) $(ANTENNA_CASES)/make_case.py $(ANTENNA_DIR)/case
	status=0; $(ANTENNA_CHECK) --gds $(ANTENNA_DIR)/case/antenna_case.gds --top antenna_case \
		--out $(ANTENNA_DIR)/case/bad || status=$$?; test $$status -eq 1
	$(PYTHON) -c 'import json, sys; gates = json.load(open(sys.argv[1]))["gates"]; \
		places = sorted(round(x) for gate in gates for x, y in gate["in_top"]); \
		sys.exit(places != [1, 1, 11, 11, 61, 61, 71, 71])' $(ANTENNA_DIR)/case/bad/summary.json
	status=0; $(ANTENNA_CHECK) --gds $(ANTENNA_DIR)/case/antenna_near.gds --top antenna_near \
		--out $(ANTENNA_DIR)/case/near || status=$$?; test $$status -eq 1
	$(ANTENNA_CHECK) --report $(ANTENNA_DIR)/case/near/antenna.lyrdb --top antenna_near \
		--allow $(ANTENNA_CASES)/near_allow.txt --out $(ANTENNA_DIR)/case/near_listed
	$(ANTENNA_CHECK) --gds $(ANTENNA_DIR)/case/antenna_headroom.gds --top antenna_headroom --headroom 0.9 \
		--out $(ANTENNA_DIR)/case/headroom
	$(PYTHON) -c 'import json, sys; gates = json.load(open(sys.argv[1]))["gates"]; \
		sys.exit(len(gates) != 2 or any(g["status"] != "near" or not 180 < g["ratio"] < 200 for g in gates))' \
		$(ANTENNA_DIR)/case/headroom/summary.json
	status=0; $(ANTENNA_CHECK) --report $(ANTENNA_DIR)/case/headroom/antenna.lyrdb --top antenna_headroom \
		--headroom 0.9 --fail-near --out $(ANTENNA_DIR)/case/headroom_fail || status=$$?; test $$status -eq 1
	status=0; $(ANTENNA_CHECK) --report $(ANTENNA_DIR)/case/near/antenna.lyrdb --top antenna_near \
		--headroom 0.9 --out $(ANTENNA_DIR)/case/headroom_mismatch || status=$$?; test $$status -eq 2
	$(ANTENNA_CHECK) --report $(ANTENNA_DIR)/case/headroom/antenna.lyrdb --top antenna_headroom \
		--headroom 0.9 --fail-near --near-allow $(ANTENNA_CASES)/headroom_allow.txt \
		--out $(ANTENNA_DIR)/case/headroom_listed
	@echo "the antenna check failed on both bad inputs and passed the listed one"
	@echo "with headroom it passed the gate near the limit, failed it with --fail-near unless listed, and refused a full-limit report"

# The top's gates above a fraction of the antenna limits, and where they are.
# The DEF must be the GDS's own, so it is taken from beside it.
ANTENNA_GDS      ?= $(PNR_WORK)/results/ihp-sg13g2/mbf_top/eco1/6_final.gds
ANTENNA_DEF      ?= $(ANTENNA_GDS:.gds=.def)
ANTENNA_TILE_DEF ?= $(PNR_WORK)/results/ihp-sg13g2/mbf_tile/base/6_final.def
ANTENNA_HEADROOM ?= 0.9
ANTENNA_SUMMARY  ?= $(ANTENNA_DIR)/headroom/summary.json

.PHONY: antenna-headroom antenna-gates

antenna-headroom:
	$(ANTENNA_CHECK) --gds $(ANTENNA_GDS) --top mbf_top --allow signoff/antenna_allow.txt \
		--headroom $(ANTENNA_HEADROOM) --out $(ANTENNA_DIR)/headroom

antenna-gates:
	$(PYTHON) scripts/antenna_gates.py $(ANTENNA_SUMMARY) --gds $(ANTENNA_GDS) --top-def $(ANTENNA_DEF) \
		--tile-def $(ANTENNA_TILE_DEF) --out $(dir $(ANTENNA_SUMMARY))gates $(ANTENNA_GATES_ARGS)

.PHONY: base-xor xor-case

# Layers below Metal1 of two GDS of the top, by default release 1.1's against
# ECO 2's. XOR_ALLOW names the instances that a base-layer change may touch.
XOR_DIR     := build/xor
XOR_BEFORE  ?= $(PNR_WORK)/results/ihp-sg13g2/mbf_top/eco1/6_final.gds
XOR_AFTER   ?= $(PNR_WORK)/results/ihp-sg13g2/mbf_top/eco2/6_final.gds
XOR_ALLOW   ?=
XOR_THREADS ?= 4
XOR_CHECK = $(PYTHON) scripts/base_xor.py --threads $(XOR_THREADS)

base-xor:
	$(XOR_CHECK) $(XOR_BEFORE) $(XOR_AFTER) --top mbf_top $(if $(XOR_ALLOW),--allow $(XOR_ALLOW)) --out $(XOR_DIR)/top

# A change in metal passes, one Activ or Cont shape fails, and a diode in
# place of two fillers fails unless listed.
xor-case:
	$(PYTHON) tests/cases/xor/make_case.py $(XOR_DIR)/case
	$(XOR_CHECK) $(XOR_DIR)/case/before.gds $(XOR_DIR)/case/metal.gds --out $(XOR_DIR)/case/metal
	for change in activ cont diode; do \
		status=0; $(XOR_CHECK) $(XOR_DIR)/case/before.gds $(XOR_DIR)/case/$$change.gds \
			--out $(XOR_DIR)/case/$$change || status=$$?; test $$status -eq 1 || exit 1; \
	done
	$(XOR_CHECK) $(XOR_DIR)/case/before.gds $(XOR_DIR)/case/diode.gds --allow tests/cases/xor/diode_allow.txt \
		--out $(XOR_DIR)/case/diode_listed
	@echo "the base-layer XOR failed on the Activ, Cont and unlisted diode changes and passed the others"

# ECO 1 (WORDS_DROPPED). The frozen RTL and bench stay as they are, and the
# patches in eco/eco1 are applied to a copy of them, which the ECO's synthesis,
# bench and sign-off read.
ECO1_DIR    := build/eco1
ECO1_SOURCE := $(ECO1_DIR)/source
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))

.PHONY: eco1-source layout-eco1 eco1-frozen views-eco1 signoff-eco1

eco1-source: $(ECO1_SOURCE)/patched.txt

$(ECO1_SOURCE)/patched.txt: $(ECO1_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(ECO1_SOURCE) < $$patch || exit 1; \
	done
	printf '%s\n' $(ECO1_PATCHES) > $@

# The mends of the feeder's held beat, the configuration's and the register
# clock gate's clear on a register reset, and the coefficient memory's inputs
# (eco/eco4) go onto ECO 1's copy, which the 104 MHz top and both grades'
# bench then read.
ECO4_DIR     := build/eco4
ECO4_SOURCE  := $(ECO4_DIR)/source
ECO4_PATCHES := $(sort $(wildcard eco/eco4/*.patch))

.PHONY: eco4-source
eco4-source: $(ECO4_SOURCE)/patched.txt

# The copy is patched beside the source and only the files whose contents
# changed are copied over, so that a bench change does not make the top's
# synthesis and layout run again.
$(ECO4_SOURCE)/patched.txt: $(ECO1_PATCHES) $(ECO4_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	rm -rf $(ECO4_DIR)/patching
	mkdir -p $(ECO4_DIR)/patching $(ECO4_SOURCE)/rtl $(ECO4_SOURCE)/tb
	cp -r rtl tb $(ECO4_DIR)/patching/
	for patch in $(ECO1_PATCHES) $(ECO4_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(ECO4_DIR)/patching < $$patch || exit 1; \
	done
	for file in $$(cd $(ECO4_DIR)/patching && find rtl tb -type f); do \
		cmp -s $(ECO4_DIR)/patching/$$file $(ECO4_SOURCE)/$$file || \
			{ mkdir -p $$(dirname $(ECO4_SOURCE)/$$file) && cp $(ECO4_DIR)/patching/$$file $(ECO4_SOURCE)/$$file; } || exit 1; \
	done
	for file in $$(cd $(ECO4_SOURCE) && find rtl tb -type f); do \
		test -e $(ECO4_DIR)/patching/$$file || rm $(ECO4_SOURCE)/$$file || exit 1; \
	done
	printf '%s\n' $(ECO1_PATCHES) $(ECO4_PATCHES) > $@

# The ECO's layout on the routed top of release 1.0, with its views, netlists
# and SDC. The frozen table's exceptions that the run gives must be the
# committed ones, which make eco1-frozen writes after a change.
ECO1_CHANGES = $(PNR_WORK)/results/ihp-sg13g2/mbf_top/eco1/eco1_changes.txt

layout-eco1: layout eco1-source
	$(MAKE) eco1-synth
	$(MAKE) eco1-final eco1-handoff
	$(PYTHON) scripts/eco_frozen.py $(ECO1_CHANGES) --out $(ECO1_DIR)/mbf_top_eco1.frozen.toml
	diff signoff/mbf_top_eco1.frozen.toml $(ECO1_DIR)/mbf_top_eco1.frozen.toml

eco1-frozen: layout-eco1
	$(PYTHON) scripts/eco_frozen.py $(ECO1_CHANGES) --out signoff/mbf_top_eco1.frozen.toml

# the ECO's views, which all differ from release 1.0's: the LEF in the antenna
# areas of the AXI inputs' pins, the SDC in the register that its budgets
# reference, and the Liberty in its timing
ECO1_VIEW_FILES ?= mbf_top.lef mbf_top_slow.lib mbf_top_typ.lib mbf_top_fast.lib mbf_top.func.sdc mbf_top.shift.sdc

views-eco1: layout-eco1
	mkdir -p views/mbf_top_eco1
	for file in $(ECO1_VIEW_FILES); do \
		cp $(PNR_WORK)/results/ihp-sg13g2/mbf_top/eco1/$$file views/mbf_top_eco1/ || exit 1; \
	done

# the ECO's sign-off and the project's checks on its layout, after those of
# release 1.0, whose tile run it reads
signoff-eco1: layout-eco1
	status=0; \
	$(SIGNOFF) run signoff/mbf_top_eco1.toml -j $(JOBS) --release --out build/signoff/mbf_top_eco1 || status=1; \
	$(MAKE) -k -f tools/checks.mk checks CHECK_DESIGN=mbf_top_eco1 CHECK_DIR=$(abspath build/checks_eco1) \
		TOP_FINAL=$(abspath $(PNR_WORK)/results/ihp-sg13g2/mbf_top/eco1) \
		SIGNOFF_TILE=$(abspath build/signoff/mbf_tile) SIGNOFF_TOP=$(abspath build/signoff/mbf_top_eco1) || status=1; \
	exit $$status

# ECO 2 (antenna margin) on the routed top of release 1.1: the listed nets are
# routed again with bridges, and nothing else changes. The run must route again
# exactly the listed nets, with every cell, pin and supply as it was.
ECO2_DIR := build/eco2
ECO1_FINAL = $(PNR_WORK)/results/ihp-sg13g2/mbf_top/eco1
ECO2_FINAL = $(PNR_WORK)/results/ihp-sg13g2/mbf_top/eco2

.PHONY: layout-eco2 views-eco2 signoff-eco2 antenna-eco2 eco2-case eco2-nets

# The listed nets are the top's nets of every gate at 0.9 of the antenna limits
# or more on release 1.1's top, which the check at 0.9 finds (half an hour).
eco2-nets:
	$(MAKE) antenna-headroom ANTENNA_GDS=$(ECO1_FINAL)/6_final.gds
	$(MAKE) antenna-gates ANTENNA_GDS=$(ECO1_FINAL)/6_final.gds ANTENNA_GATES_ARGS="--nets flow/mbf_top_eco2/nets.txt"

layout-eco2: layout-eco1
	$(MAKE) eco2-final eco2-handoff
	mkdir -p $(ECO2_DIR)
	$(PYTHON) scripts/metal_changes.py $(ECO1_FINAL)/6_final.def $(ECO2_FINAL)/6_final.def \
		--nets flow/mbf_top_eco2/nets.txt --out $(ECO2_DIR)/eco2_changes.txt

# The check of what changed passes a listed net routed again, and fails a
# moved cell and a net routed again that the list does not name.
ECO2_CASES := tests/cases/eco2
eco2-case:
	mkdir -p $(ECO2_DIR)
	$(PYTHON) scripts/metal_changes.py $(ECO2_CASES)/start.def $(ECO2_CASES)/metal.def --nets $(ECO2_CASES)/nets.txt
	for change in moved unlisted; do \
		status=0; $(PYTHON) scripts/metal_changes.py $(ECO2_CASES)/start.def $(ECO2_CASES)/$$change.def \
			--nets $(ECO2_CASES)/nets.txt || status=$$?; test $$status -eq 1 || exit 1; \
	done
	@echo "the check of a metal-only change passed the listed net and failed the moved cell and the unlisted net"

# the ECO's views that differ from release 1.1's: the LEF in the antenna areas
# of the ports routed again, the Liberty in its timing and the func SDC in the
# register that its budgets reference. The shift SDC is release 1.1's.
ECO2_VIEW_FILES ?= mbf_top.lef mbf_top_slow.lib mbf_top_typ.lib mbf_top_fast.lib mbf_top.func.sdc

views-eco2: layout-eco2
	mkdir -p views/mbf_top_eco2
	for file in $(ECO2_VIEW_FILES); do \
		cp $(ECO2_FINAL)/$$file views/mbf_top_eco2/ || exit 1; \
	done

# the stricter antenna check on the ECO's GDS, with every gate of the top held
# below 90% of its limit. The tile's gates above it are listed, because the
# tile is release 1.0's.
antenna-eco2:
	$(ANTENNA_CHECK) --gds $(ECO2_FINAL)/6_final.gds --top mbf_top --headroom 0.9 --fail-near \
		--allow signoff/antenna_allow.txt --near-allow signoff/antenna_near.txt --out $(ANTENNA_DIR)/mbf_top_eco2

# The ECO's sign-off and the project's checks on its layout, with the design of
# release 1.1 (designs/mbf_top_eco1.json). Beside the sign-off run, the
# stricter antenna check and the XOR below Metal1 against release 1.1's top.
signoff-eco2: layout-eco2
	status=0; \
	{ $(MAKE) antenna-eco2 ANTENNA_THREADS=4 > $(ECO2_DIR)/antenna.log 2>&1; antenna=$$?; \
		$(MAKE) base-xor XOR_BEFORE=$(ECO1_FINAL)/6_final.gds XOR_AFTER=$(ECO2_FINAL)/6_final.gds \
			> $(ECO2_DIR)/base_xor.log 2>&1 && exit $$antenna; } & side=$$!; \
	$(SIGNOFF) run signoff/mbf_top_eco2.toml -j $(JOBS) --release --out build/signoff/mbf_top_eco2 || status=1; \
	$(MAKE) -k -f tools/checks.mk checks CHECK_DESIGN=mbf_top_eco1 CHECK_DIR=$(abspath build/checks_eco2) \
		TOP_FINAL=$(abspath $(ECO2_FINAL)) \
		SIGNOFF_TILE=$(abspath build/signoff/mbf_tile) SIGNOFF_TOP=$(abspath build/signoff/mbf_top_eco2) || status=1; \
	wait $$side || status=1; \
	tail -n 3 $(ECO2_DIR)/antenna.log $(ECO2_DIR)/base_xor.log; \
	exit $$status

# Release 1.3: the low-power tile (the tile's flow variant lp, on its own
# synthesis) and release 1.2's routed top over it (the top's variant lp)
LP_DIR := build/lp

.PHONY: layout-lp views-lp signoff-lp antenna-lp

layout-lp: layout-eco2
	$(MAKE) lp-synth
	$(MAKE) lp-handoff lptop-final lptop-handoff

# views of the pair. The top's LEF holds release 1.2's lines in another
# order, because its layout is read again from the DEF.
LP_TILE_VIEW_FILES ?= mbf_tile.lef mbf_tile_slow.lib mbf_tile_typ.lib mbf_tile_fast.lib mbf_tile.func.sdc mbf_tile.shift.sdc

views-lp: layout-lp
	mkdir -p views/mbf_tile_lp views/mbf_top_lp
	for file in $(LP_TILE_VIEW_FILES); do \
		cp $(LP_TILE_FINAL)/$$file views/mbf_tile_lp/ || exit 1; \
	done
	for file in $(call VIEW_FILES,mbf_top); do \
		cp $(LP_TOP_FINAL)/$$file views/mbf_top_lp/ || exit 1; \
	done

# the stricter antenna check on the new top's GDS, which holds the new tile,
# with every gate of both below 90% of its limit and none listed
antenna-lp:
	$(ANTENNA_CHECK) --gds $(LP_TOP_FINAL)/6_final.gds --top mbf_top --headroom 0.9 --fail-near \
		--allow signoff/antenna_allow.txt --out $(ANTENNA_DIR)/mbf_top_lp

# The pair's sign-off and the project's checks on its layout, with the
# function of release 1.1 (designs/mbf_top_lp.json), and beside them the
# stricter antenna check.
signoff-lp: layout-lp
	mkdir -p $(LP_DIR)
	status=0; \
	{ $(MAKE) antenna-lp ANTENNA_THREADS=4 > $(LP_DIR)/antenna.log 2>&1; } & side=$$!; \
	$(SIGNOFF) run signoff/mbf_tile_lp.toml -j $(JOBS) --release --out build/signoff/mbf_tile_lp || status=1; \
	$(SIGNOFF) run signoff/mbf_top_lp.toml -j $(JOBS) --release --out build/signoff/mbf_top_lp || status=1; \
	$(MAKE) -k -f tools/checks.mk checks CHECK_DESIGN=mbf_top_lp CHECK_DIR=$(abspath build/checks_lp) \
		TILE_FINAL=$(abspath $(LP_TILE_FINAL)) TOP_FINAL=$(abspath $(LP_TOP_FINAL)) \
		SIGNOFF_TILE=$(abspath build/signoff/mbf_tile_lp) SIGNOFF_TOP=$(abspath build/signoff/mbf_top_lp) || status=1; \
	wait $$side || status=1; \
	tail -n 3 $(LP_DIR)/antenna.log; \
	exit $$status

# The tile's power by cell group and unit, from the power check of a tile's
# sign-off run (POWER_RUN) and the final netlist of its layout (POWER_FINAL)
POWER_RUN ?= build/signoff/mbf_tile_lp
POWER_FINAL ?= $(LP_TILE_FINAL)
POWER_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: power-breakdown
power-breakdown:
	mkdir -p build/breakdown
	$(PYTHON) scripts/power_breakdown.py --instances $(POWER_RUN)/power/instances.tsv --netlist $(POWER_FINAL)/6_final.v \
		--liberty $(POWER_LIBERTY) --out-json build/breakdown/$(notdir $(POWER_RUN)).json \
		--out-rst build/breakdown/$(notdir $(POWER_RUN)).rst

# Release 1.4: ECO 3 (the reset networks) on the routed top of release 1.3,
# over release 1.3's tile. The frozen table's exceptions that the run gives must
# be the committed ones, which make eco3-frozen writes after a change.
ECO3_DIR := build/eco3
ECO3_CHANGES = $(ECO3_TOP_FINAL)/eco3_changes.txt

.PHONY: layout-eco3 eco3-frozen views-eco3 antenna-eco3 signoff-eco3 reset-assertion-1.3

layout-eco3: layout-lp
	$(MAKE) eco3-final eco3-handoff
	mkdir -p $(ECO3_DIR)
	$(PYTHON) scripts/eco_frozen.py $(ECO3_CHANGES) --eco 3 --out $(ECO3_DIR)/mbf_top_eco3.frozen.toml
	diff signoff/mbf_top_eco3.frozen.toml $(ECO3_DIR)/mbf_top_eco3.frozen.toml

eco3-frozen:
	$(PYTHON) scripts/eco_frozen.py $(ECO3_CHANGES) --eco 3 --out signoff/mbf_top_eco3.frozen.toml

views-eco3: layout-eco3
	mkdir -p views/mbf_top_eco3
	for file in $(call VIEW_FILES,mbf_top); do \
		cp $(ECO3_TOP_FINAL)/$$file views/mbf_top_eco3/ || exit 1; \
	done

antenna-eco3:
	$(ANTENNA_CHECK) --gds $(ECO3_TOP_FINAL)/6_final.gds --top mbf_top --headroom 0.9 --fail-near \
		--allow signoff/antenna_allow.txt --out $(ANTENNA_DIR)/mbf_top_eco3

# The assertion check on release 1.3's pair, whose figures stand beside the new
# ones. Its bound there is lifted to 20 ns, above release 1.3's 12.0 ns, so
# that the run reports the old network and still fails on an untimed pin, a
# missing input or a session that does not finish.
reset-assertion-1.3:
	$(MAKE) -f tools/checks.mk check-reset-assertion CHECK_DESIGN=mbf_top_lp CHECK_DIR=$(abspath build/checks_lp) \
		TILE_FINAL=$(abspath $(LP_TILE_FINAL)) TOP_FINAL=$(abspath $(LP_TOP_FINAL)) RESET_ASSERT_LIMIT_NS=20 \
		SIGNOFF_TILE=$(abspath build/signoff/mbf_tile_lp) SIGNOFF_TOP=$(abspath build/signoff/mbf_top_lp)

# The ECO's sign-off and the project's checks on its layout, with the
# function of release 1.1 (designs/mbf_top_eco3.json), and beside them the
# stricter antenna check. The assertion check runs on the new top and on
# release 1.3's, and the equivalence tool proves the final netlist against
# release 1.1's RTL.
signoff-eco3: layout-eco3
	status=0; \
	{ $(MAKE) antenna-eco3 ANTENNA_THREADS=4 > $(ECO3_DIR)/antenna.log 2>&1; } & side=$$!; \
	$(SIGNOFF) run signoff/mbf_top_eco3.toml -j $(JOBS) --release --out build/signoff/mbf_top_eco3 || status=1; \
	$(MAKE) -k -f tools/checks.mk checks check-reset-assertion CHECK_DESIGN=mbf_top_eco3 \
		CHECK_DIR=$(abspath build/checks_eco3) TILE_FINAL=$(abspath $(LP_TILE_FINAL)) TOP_FINAL=$(abspath $(ECO3_TOP_FINAL)) \
		SIGNOFF_TILE=$(abspath build/signoff/mbf_tile_lp) SIGNOFF_TOP=$(abspath build/signoff/mbf_top_eco3) || status=1; \
	$(MAKE) reset-assertion-1.3 || status=1; \
	$(MAKE) eqcheck-eco3 || status=1; \
	wait $$side || status=1; \
	tail -n 3 $(ECO3_DIR)/antenna.log; \
	exit $$status

# ECO 4 (release 1.6): release 1.4's top with the mends of eco/eco4, laid out
# afresh over the low-power tile on release 1.4's outline and pins
# (designs/mbf_top_eco4.json, signoff/mbf_top_eco4.toml)
ECO4_DIR_CHECKS := build/checks_eco4

.PHONY: layout-eco4 views-eco4 antenna-eco4 signoff-eco4 checks-eco4
layout-eco4: layout-lp eco4-source
	$(MAKE) eco4-synth
	$(MAKE) eco4-final eco4-handoff

views-eco4: layout-eco4
	mkdir -p views/mbf_top_eco4
	for file in $(call VIEW_FILES,mbf_top); do \
		cp $(ECO4_TOP_FINAL)/$$file views/mbf_top_eco4/ || exit 1; \
	done

antenna-eco4:
	$(ANTENNA_CHECK) --gds $(ECO4_TOP_FINAL)/6_final.gds --top mbf_top --headroom 0.9 --fail-near \
		--allow signoff/antenna_allow.txt --out $(ANTENNA_DIR)/mbf_top_eco4

# the project's checks on the pair, with the package's views as the chip takes them
checks-eco4: handoff-views-eco4 eco4-source
	$(MAKE) -k -f tools/checks.mk checks check-reset-assertion check-supply check-sdf CHECK_DESIGN=mbf_top_eco4 \
		CHECK_DIR=$(abspath $(ECO4_DIR_CHECKS)) TILE_FINAL=$(abspath $(LP_TILE_FINAL)) \
		TOP_FINAL=$(abspath $(ECO4_TOP_FINAL)) SIGNOFF_TILE=$(abspath build/signoff/mbf_tile_lp) \
		SIGNOFF_TOP=$(abspath build/signoff/mbf_top_eco4)

# The top's sign-off at the release bars, the project's checks on the pair,
# the equivalence of the final netlist with the patched RTL, and beside them
# the stricter antenna check. The tile's own run is signoff-lp's.
signoff-eco4: layout-eco4 layout-eco3
	mkdir -p $(ECO4_DIR)
	$(MAKE) handoff-views-eco4
	status=0; \
	{ $(MAKE) antenna-eco4 ANTENNA_THREADS=4 > $(ECO4_DIR)/antenna.log 2>&1; } & side=$$!; \
	$(SIGNOFF) run signoff/mbf_top_eco4.toml -j $(JOBS) --release --out build/signoff/mbf_top_eco4 || status=1; \
	$(MAKE) checks-eco4 || status=1; \
	$(MAKE) eqcheck-eco4 || status=1; \
	wait $$side || status=1; \
	tail -n 3 $(ECO4_DIR)/antenna.log; \
	exit $$status

# The 120 MHz grade (release 1.5): the tile and the top laid out afresh from
# the grade's RTL (designs/mbf_tile_120.json, mbf_top_120.json) and
# constraints, on release 1.0's outlines with release 1.4's pins. Its floorplans
# are release 1.0's, and its bench is release 1.4's (ECO 1's patch on tb/).
G120_TILE_FINAL = $(PNR_WORK)/results/ihp-sg13g2/mbf_tile/g120
G120_TOP_FINAL = $(PNR_WORK)/results/ihp-sg13g2/mbf_top/g120
G120_DIR := build/g120

# the grade's reset bounds at the slow corner (the specification, Speed grades)
G120_ASSERT_NS := 4.15
G120_OUTPUT_NS := 4.15
G120_CHECKS = $(MAKE) -f tools/checks.mk CHECK_DESIGN=mbf_top_120 CHECK_DIR=$(abspath build/checks_120) \
	TILE_FINAL=$(abspath $(G120_TILE_FINAL)) TOP_FINAL=$(abspath $(G120_TOP_FINAL)) \
	SIGNOFF_TILE=$(abspath build/signoff/mbf_tile_120) SIGNOFF_TOP=$(abspath build/signoff/mbf_top_120) \
	CHECK_PERIOD_NS=8.333 CHECK_TILE_SDC=mbf_tile_120 CHECK_TOP_SDC=mbf_top_120 \
	CHECK_BENCH_ARGS="+assertion_bound_ns=$(G120_ASSERT_NS) +output_bound_ns=$(G120_OUTPUT_NS)" \
	RESET_ASSERT_BOUND_NS=$(G120_ASSERT_NS) RESET_ASSERT_OUTPUT_BOUND_NS=$(G120_OUTPUT_NS) SDF_SIM_FROM_PS=306000

.PHONY: layout-120 views-120 antenna-120 signoff-120 checks-120 handoff-120 handoff-views-120

layout-120: layout eco1-source
	$(MAKE) g120-synth
	$(MAKE) g120-tile-handoff g120-top-handoff

views-120: layout-120
	for level in mbf_tile mbf_top; do \
		mkdir -p views/$${level}_120 || exit 1; \
		for file in $(call VIEW_FILES,$${level}); do \
			cp $(PNR_WORK)/results/ihp-sg13g2/$$level/g120/$$file views/$${level}_120/ || exit 1; \
		done; \
	done

antenna-120:
	$(ANTENNA_CHECK) --gds $(G120_TOP_FINAL)/6_final.gds --top mbf_top --headroom 0.9 --fail-near \
		--allow signoff/antenna_allow.txt --out $(ANTENNA_DIR)/mbf_top_120

handoff-views-120: $(G120_TILE_FINAL)/mbf_tile_slow.sdf $(G120_TOP_FINAL)/mbf_top_slow.sdf

# Both levels' sign-off at the release bars and the project's checks on the
# pair with the grade's period, constraints and reset bounds, the hand-off
# views as the chip takes them, the equivalence of both final netlists with
# the grade's RTL, and beside them the stricter antenna check.
signoff-120: layout-120 layout-eco3 eco4-source
	mkdir -p $(G120_DIR)
	$(MAKE) handoff-views-120
	status=0; \
	{ $(MAKE) antenna-120 ANTENNA_THREADS=4 > $(G120_DIR)/antenna.log 2>&1; } & side=$$!; \
	$(SIGNOFF) run signoff/mbf_tile_120.toml -j $(JOBS) --release --out build/signoff/mbf_tile_120 || status=1; \
	$(SIGNOFF) run signoff/mbf_top_120.toml -j $(JOBS) --release --out build/signoff/mbf_top_120 || status=1; \
	$(MAKE) checks-120 || status=1; \
	$(MAKE) regs-proof || status=1; \
	$(MAKE) eqcheck-g120-final || status=1; \
	wait $$side || status=1; \
	tail -n 3 $(G120_DIR)/antenna.log; \
	exit $$status

# the project's checks on the grade's pair, after its sign-off runs
checks-120: handoff-views-120 eco4-source
	$(G120_CHECKS) -k checks check-reset-assertion check-supply check-sdf

handoff-120: layout-120
	$(MAKE) handoff-views-120
	rm -rf $(HANDOFF)/release-1.6-120
	$(call handoff_level,$(HANDOFF)/release-1.6-120,mbf_tile,g120)
	$(call handoff_timing,$(HANDOFF)/release-1.6-120,mbf_tile,g120)
	$(call handoff_level,$(HANDOFF)/release-1.6-120,mbf_top,g120)
	$(call handoff_timing,$(HANDOFF)/release-1.6-120,mbf_top,g120)
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)/release-1.6-120 --release 1.6 --flow $(PNR_WORK) \
		--tile-variant g120 --top-variant g120 --timing --signoff $(HANDOFF_SIGNOFF) --tile-run mbf_tile_120 \
		--top-run mbf_top_120

# the grade's package as the chip takes it, and every test of the bench on it with the SDF
.PHONY: handoff-checks-120 handoff-sim-120
handoff-checks-120: handoff-views-120
	status=0; \
	$(G120_CHECKS) CHECK_DIR=$(abspath build/checks_handoff_120) -k check-supply || status=1; \
	$(G120_CHECKS) CHECK_DIR=$(abspath build/checks_handoff_120) check-sdf || status=1; \
	exit $$status

handoff-sim-120: handoff-views-120 eco4-source
	$(G120_CHECKS) CHECK_DIR=$(abspath build/checks_handoff_120) -k sim-sdf-all

# The grade's assertions (rtl_120/mbf_grade_checks.sv) on their bad inputs: a
# copy of setup whose squared distances take 30 steps a round, one whose memory
# path issues without the drain flag, and one whose copy of WAIT stays set,
# must each fail the workload test with their own message, and the case passes
# only on all three failures.
GRADE_CASE := build/cases/grade_checks
GRADE_CASES := slow_squares undrained_issue sticky_wait
grade_message_slow_squares := setup waits for the roots after its coefficient reads
grade_message_undrained_issue := the coefficient memory path issues apart from setup's state
grade_message_sticky_wait := a copy of the coefficient memory path differs from setup's state or the drain flag
.PHONY: grade-checks-case
grade-checks-case: eco1-source
	rm -rf $(GRADE_CASE)
	$(foreach case,$(GRADE_CASES),$(call grade_case,$(case),$(grade_message_$(case))))
	@echo "grade checks case: each assertion failed on its bad input, as it must"

define grade_case
	mkdir -p $(GRADE_CASE)/$(1)/rtl_120
	cp rtl_120/mbf_setup.sv $(GRADE_CASE)/$(1)/rtl_120/
	patch -p1 --no-backup-if-mismatch -d $(GRADE_CASE)/$(1) < tests/cases/grade_checks/$(1).patch
	$(PYTHON) -c 'import json, sys; d = json.load(open("designs/mbf_top_120.json")); \
		d["files"] = [sys.argv[1] if f == "rtl_120/mbf_setup.sv" else f for f in d["files"]]; \
		d["bench"]["plusargs"] = d["bench"]["plusargs"][:1]; json.dump(d, open(sys.argv[2], "w"), indent=2)' \
		$(GRADE_CASE)/$(1)/rtl_120/mbf_setup.sv $(GRADE_CASE)/$(1)/design.json
	printf 'include = "signoff/mbf_top_120.limits.toml"\ndesign = "%s"\n[[macro]]\nname = "%s"\n[[macro]]\nname = "%s"\n' \
		$(GRADE_CASE)/$(1)/design.json RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist > $(GRADE_CASE)/$(1)/case.toml
	! $(SIGNOFF) run $(GRADE_CASE)/$(1)/case.toml --only bench -j $(JOBS) --out $(GRADE_CASE)/$(1)/run > $(GRADE_CASE)/$(1)/run.log 2>&1
	grep -l "$(2)" $(GRADE_CASE)/$(1)/run/bench/run.*.log

endef

# Each mend of release 1.6 taken back on its own, in a copy of a grade's RTL
# (tests/cases/mends, the fourth in two parts, setup's and the register
# window's): the bench's test of that fault must fail with its message, and
# the case passes only when every one fails.
MENDS_CASE := build/cases/mends
MENDS_CASES := g120_fault1 g120_fault2 g120_fault3 eco4_fault1 eco4_fault2 eco4_fault3 eco4_fault4a eco4_fault4b
mends_source_g120 := rtl_120
mends_source_eco4 := $(ECO4_SOURCE)/rtl
mends_design_g120 := mbf_top_120
mends_design_eco4 := mbf_top_eco4
mends_test_fault1 := beat_hold
mends_test_fault2 := trigger_reg_reset
mends_test_fault3 := reg_clock_reset
mends_test_fault4a := coef_reset_edges
mends_test_fault4b := reg_clock_reset
mends_messages_fault1 := register 0008 reads 00000001
mends_messages_fault2 := u_config_check: the value changed while clk was low
mends_messages_fault3 := u_divider_check: the value changed while clk was low
mends_messages_fault4a := u_issue_check: the value changed while clk was low
mends_messages_fault4b := u_window_check: the value changed while clk was low

.PHONY: mends-case
mends-case: eco4-source
	rm -rf $(MENDS_CASE)
	$(foreach case,$(MENDS_CASES),$(call mends_case,$(case),$(word 1,$(subst _, ,$(case))),$(word 2,$(subst _, ,$(case)))))
	@echo "mends case: each test or assertion failed with its mend taken back, as it must"

define mends_case
	mkdir -p $(MENDS_CASE)/$(1)
	cp -r $(mends_source_$(2)) $(MENDS_CASE)/$(1)/source
	patch -p2 --no-backup-if-mismatch -d $(MENDS_CASE)/$(1)/source < tests/cases/mends/$(1).patch
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); source, copy, test = sys.argv[2:5]; \
		d["files"] = [copy + f[len(source):] if f.startswith(source + "/") else f for f in d["files"]]; \
		runs = [run for run in d["bench"]["plusargs"] if test in run.split()[0][len("+test="):].split(",")]; \
		d["bench"]["plusargs"] = ["+test=" + test + " " + " ".join(runs[0].split()[1:])]; \
		json.dump(d, open(sys.argv[5], "w"), indent=2)' \
		designs/$(mends_design_$(2)).json $(mends_source_$(2)) $(MENDS_CASE)/$(1)/source $(mends_test_$(3)) \
		$(MENDS_CASE)/$(1)/design.json
	printf 'include = "signoff/%s.limits.toml"\ndesign = "%s"\n[[macro]]\nname = "%s"\n[[macro]]\nname = "%s"\n' \
		$(mends_design_$(2)) $(MENDS_CASE)/$(1)/design.json RM_IHPSG13_2P_1024x32_c2_bm_bist \
		RM_IHPSG13_1P_1024x64_c2_bm_bist > $(MENDS_CASE)/$(1)/case.toml
	! $(SIGNOFF) run $(MENDS_CASE)/$(1)/case.toml --only bench -j $(JOBS) --out $(MENDS_CASE)/$(1)/run \
		> $(MENDS_CASE)/$(1)/run.log 2>&1
	grep -l "$(mends_messages_$(3))" $(MENDS_CASE)/$(1)/run/bench/run.*.log

endef

# The 120 MHz grade's register interface against the 104 MHz grade's (ECO 4's), port
# by port in every cycle, by k-induction with both resets free, and with
# test_mode high apart from the ready outputs' first reg_clk edge after a
# release (tests/cases/regs_120). regs-proof-case proves a copy with one ready
# term inverted and passes only when that proof fails.
REGS_PROOF := build/proofs/regs_120
.PHONY: regs-proof regs-proof-case
regs-proof: eco4-source
	rm -rf $(REGS_PROOF)
	mkdir -p $(REGS_PROOF)
	cd tests/cases/regs_120 && sby -f --prefix $(abspath $(REGS_PROOF))/regs_120 regs_120.sby \
		> $(abspath $(REGS_PROOF))/sby.log 2>&1 || { tail -20 $(abspath $(REGS_PROOF))/sby.log; exit 1; }
	test $$(grep -c 'DONE (PASS, rc=0)' $(REGS_PROOF)/sby.log) -eq 3
	grep -q 'successful proof by k-induction' $(REGS_PROOF)/sby.log
	@echo "regs proof: PASS (prove, test_mode and cover)"

regs-proof-case: eco4-source
	rm -rf $(REGS_PROOF)_case
	mkdir -p $(REGS_PROOF)_case/rtl_120
	cp rtl_120/mbf_regs.sv $(REGS_PROOF)_case/rtl_120/
	patch -p1 --no-backup-if-mismatch -d $(REGS_PROOF)_case < tests/cases/regs_120/inverted_term.patch
	sed -e 's#^mbf_regs.sv .*#mbf_regs.sv $(abspath $(REGS_PROOF))_case/rtl_120/mbf_regs.sv#' \
		-e 's#^\(prove\|test_mode\): depth 4#\1: depth 20#' tests/cases/regs_120/regs_120.sby \
		> $(REGS_PROOF)_case/case.sby
	cd tests/cases/regs_120 && ! sby -f --prefix $(abspath $(REGS_PROOF))_case/regs_120 \
		$(abspath $(REGS_PROOF))_case/case.sby prove > $(abspath $(REGS_PROOF))_case/sby.log 2>&1
	grep -q 'DONE (FAIL' $(REGS_PROOF)_case/sby.log
	@echo "regs proof case: the proof failed on the inverted term, as it must"
