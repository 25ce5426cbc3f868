# continuous integration: bench, coverage and mutants at both levels, the tile through
# placement with its checks, equivalence of the placed netlist, and the early
# sign-off runs. Everything goes to build/ci, apart from the flow's own work.

SIGNOFF  ?= signoff
CI_JOBS  ?= 4
CI_WORK  := $(abspath build/ci)
CI_FLOW  := $(CI_WORK)/flow
CI_TILE  := $(CI_FLOW)/results/ihp-sg13g2/mbf_tile/base
CI_PNR    = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) PNR_WORK=$(CI_FLOW) PNR_CORES=$(CI_JOBS)

ci-docs: docs

.PHONY: ci ci-tools ci-docs ci-model ci-bench ci-place ci-placed-checks ci-floorplan ci-eqcheck ci-views ci-early ci-coef-resets
.PHONY: ci-lp ci-eco3 ci-eco4

ci: ci-tools ci-docs ci-model ci-bench ci-place ci-placed-checks ci-floorplan ci-eqcheck ci-views ci-early ci-coef-resets ci-lp \
	ci-eco3 ci-eco4 ci-120
	@echo "CI PASS"

# the flow's own tools, besides sign-off and openroad, which .ci/run looks for
ci-tools:
	@status=0; \
	for tool in $(firstword $(GATESYN)) $(firstword $(LAYPNR)) $(firstword $(EQCHECK)); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; status=1; }; \
	done; \
	exit $$status

ci-model:
	$(PYTHON) -m unittest discover model

ci-bench: ci-bench-tile ci-bench-top ci-bench-eco1 ci-lock-eco2

.PHONY: ci-bench-tile ci-bench-top ci-bench-eco1 ci-lock-eco2
ci-bench-tile:
	$(SIGNOFF) run signoff/mbf_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_WORK)/bench_tile

ci-bench-top:
	$(SIGNOFF) run signoff/mbf_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_WORK)/bench_top

# ECO 1 on the patched copy of the RTL and bench
ci-bench-eco1: eco1-source
	$(SIGNOFF) run signoff/mbf_top_eco1.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
		--out $(CI_WORK)/bench_eco1

# ECO 2 changes no function, so its bench, coverage and mutants are ECO 1's
ci-lock-eco2:
	$(SIGNOFF) run signoff/mbf_top_eco2.toml --only lock -j $(CI_JOBS) --out $(CI_WORK)/lock_eco2

ci-place: synth-tile synth-top
	$(CI_PNR) tile-place

# unconstrained endpoints, names that match nothing, macros and supplies on the
# placed tile, which also writes its netlist and DEF
ci-placed-checks: ci-place
	rm -f $(CI_TILE)/3_place.v $(CI_TILE)/3_place.def
	$(CI_PNR) ci-run-checks

.PHONY: ci-run-checks
ci-run-checks:
	$(call pnr_stage,mbf_tile,$(TILE_NETLIST)) run RUN_SCRIPT=$(PNR_ROOT)/flow/ci_checks.tcl \
		RUN_LOG_NAME_STEM=3_9_ci_checks $(if $(CHECK_SDC),CHECK_SDC=$(CHECK_SDC))
	test -s $(TILE_RESULTS)/3_place.v

ci-floorplan: ci-place
	$(CI_PNR) tile-check

ci-eqcheck: ci-placed-checks
	$(MAKE) --no-print-directory eqcheck-tile MBF_TILE_NETLIST=$(CI_TILE)/3_place.v

# the placed tile's views, one corner a session, for the top's early run
ci-views: ci-place
	grep -v set_driving_cell $(CI_TILE)/3_place.sdc > $(CI_TILE)/3_place_views.sdc
	for corner in slow typ fast; do \
		$(CI_PNR) ci-view VIEW_CORNER=$$corner || exit 1; \
	done

.PHONY: ci-view
ci-view:
	$(call pnr_stage,mbf_tile,$(TILE_NETLIST)) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_views.tcl \
		RUN_LOG_NAME_STEM=3_9_views_$(VIEW_CORNER) VIEW_CORNER=$(VIEW_CORNER) VIEW_SOURCE=3_place \
		VIEW_SDC=$(TILE_RESULTS)/3_place_views.sdc

ci-early: ci-placed-checks ci-views
	$(SIGNOFF) run signoff/mbf_tile.toml --early $(CI_TILE)/3_place.def -j $(CI_JOBS) --out $(CI_WORK)/early_tile
	$(SIGNOFF) run signoff/mbf_top.toml --early build/synth/mbf_top/synth.v -D tile=$(CI_TILE) -j $(CI_JOBS) \
		--out $(CI_WORK)/early_top

# no asynchronous reset in front of the coefficient memory, on the top's
# netlist; COEF_NETLIST names another, such as the routed one
COEF_NETLIST ?= build/synth/mbf_top/synth.v
ci-coef-resets: ci-views
	NETLIST=$(COEF_NETLIST) TILE_VIEWS=$(CI_TILE) $(LAYPNR) -exit scripts/coef_input_resets.tcl \
		> $(CI_WORK)/coef_input_resets.log 2>&1 || { tail -5 $(CI_WORK)/coef_input_resets.log; false; }
	tail -1 $(CI_WORK)/coef_input_resets.log

# Release 1.3: lock, design and bench of the low-power tile with its coverage and
# mutants, and of the top over it, whose function is release 1.1's; the low-power
# tile through placement on release 1.0's floorplan, and the early runs of both
CI_LP_TILE := $(CI_FLOW)/results/ihp-sg13g2/mbf_tile/lp

.PHONY: ci-bench-lp-tile ci-bench-lp-top ci-place-lp ci-view-lp ci-early-lp
ci-lp: ci-bench-lp-tile ci-bench-lp-top ci-early-lp

ci-bench-lp-tile:
	$(SIGNOFF) run signoff/mbf_tile_lp.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
		--out $(CI_WORK)/bench_tile_lp

ci-bench-lp-top: eco1-source
	$(SIGNOFF) run signoff/mbf_top_lp.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_WORK)/bench_top_lp

ci-place-lp: ci-place lp-synth
	$(CI_PNR) lp-place
	rm -f $(CI_LP_TILE)/3_place.odb.def
	$(CI_PNR) ci-lp-def
	grep -v set_driving_cell $(CI_LP_TILE)/3_place.sdc > $(CI_LP_TILE)/3_place_views.sdc
	for corner in slow typ fast; do \
		$(CI_PNR) ci-view-lp VIEW_CORNER=$$corner || exit 1; \
	done

.PHONY: ci-lp-def
ci-lp-def:
	$(lp_stage) 3_place.odb.def

ci-view-lp:
	$(lp_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_views.tcl \
		RUN_LOG_NAME_STEM=3_9_views_$(VIEW_CORNER) VIEW_CORNER=$(VIEW_CORNER) VIEW_SOURCE=3_place \
		VIEW_SDC=$(LP_RESULTS)/3_place_views.sdc

ci-early-lp: ci-place-lp eco1-synth
	$(SIGNOFF) run signoff/mbf_tile_lp.toml --early $(CI_LP_TILE)/3_place.odb.def -j $(CI_JOBS) --out $(CI_WORK)/early_tile_lp
	$(SIGNOFF) run signoff/mbf_top_lp.toml --early build/eco1/synth/mbf_top/synth.v -D tile=$(CI_LP_TILE) -j $(CI_JOBS) \
		--out $(CI_WORK)/early_top_lp

# Release 1.4: lock, design and bench of ECO 3's top, whose function is release
# 1.1's, and the reset assertion check on its bad inputs
.PHONY: ci-bench-eco3 ci-reset-cases
ci-eco3: ci-bench-eco3 ci-reset-cases

ci-bench-eco3: eco1-source
	$(SIGNOFF) run signoff/mbf_top_eco3.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_WORK)/bench_top_eco3

ci-reset-cases:
	$(MAKE) -f tools/checks.mk reset-assertion-cases PYTHON=$(PYTHON)

# Release 1.6 at 104 MHz: lock, design, bench, coverage and mutants of ECO 4's
# top, each mend taken back failing its test, and the early run of the top on
# its synthesized netlist over the low-power tile through placement
.PHONY: ci-bench-eco4 ci-mends-case ci-early-eco4
ci-eco4: ci-bench-eco4 ci-mends-case ci-early-eco4

ci-bench-eco4: eco4-source
	$(SIGNOFF) run signoff/mbf_top_eco4.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
		--out $(CI_WORK)/bench_top_eco4

ci-mends-case: eco4-source
	$(MAKE) --no-print-directory mends-case SIGNOFF=$(SIGNOFF) JOBS=$(CI_JOBS)

ci-early-eco4: ci-place-lp eco4-synth
	$(SIGNOFF) run signoff/mbf_top_eco4.toml --early build/eco4/synth/mbf_top/synth.v -D tile=$(CI_LP_TILE) \
		-j $(CI_JOBS) --out $(CI_WORK)/early_top_eco4

# Release 1.5, the 120 MHz grade: lock, design and bench of both levels with
# their coverage and mutants, the grade's assertion on its bad input, the tile
# through placement on release 1.0's floorplan, and the early runs of both
CI_G120_TILE := $(CI_FLOW)/results/ihp-sg13g2/mbf_tile/g120

.PHONY: ci-120 ci-bench-120-tile ci-bench-120-top ci-grade-case ci-place-120 ci-120-def ci-view-120 ci-early-120
ci-120: ci-bench-120-tile ci-bench-120-top ci-grade-case ci-early-120

ci-bench-120-tile: eco1-source eco4-source
	$(SIGNOFF) run signoff/mbf_tile_120.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
		--out $(CI_WORK)/bench_tile_120

ci-bench-120-top: eco4-source
	$(SIGNOFF) run signoff/mbf_top_120.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
		--out $(CI_WORK)/bench_top_120

ci-grade-case: eco4-source
	$(MAKE) --no-print-directory grade-checks-case SIGNOFF=$(SIGNOFF) JOBS=$(CI_JOBS)

ci-place-120: ci-place
	$(MAKE) --no-print-directory g120-synth
	$(CI_PNR) g120-tile-place
	rm -f $(CI_G120_TILE)/3_place.odb.def
	$(CI_PNR) ci-120-def
	grep -v set_driving_cell $(CI_G120_TILE)/3_place.sdc > $(CI_G120_TILE)/3_place_views.sdc
	for corner in slow typ fast; do \
		$(CI_PNR) ci-view-120 VIEW_CORNER=$$corner || exit 1; \
	done

ci-120-def:
	$(g120tile_stage) 3_place.odb.def

ci-view-120:
	$(g120tile_stage) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_views.tcl \
		RUN_LOG_NAME_STEM=3_9_views_$(VIEW_CORNER) VIEW_CORNER=$(VIEW_CORNER) VIEW_SOURCE=3_place \
		VIEW_SDC=$(G120_TILE_RESULTS)/3_place_views.sdc

ci-early-120: ci-place-120
	$(SIGNOFF) run signoff/mbf_tile_120.toml --early $(CI_G120_TILE)/3_place.odb.def -j $(CI_JOBS) \
		--out $(CI_WORK)/early_tile_120
	$(SIGNOFF) run signoff/mbf_top_120.toml --early build/g120/synth/mbf_top/synth.v -D tile=$(CI_G120_TILE) \
		-j $(CI_JOBS) --out $(CI_WORK)/early_top_120
