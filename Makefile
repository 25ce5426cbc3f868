PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 8

.DEFAULT_GOAL := help

include tools/tools.mk
include tools/pnr.mk
include tools/ci.mk

.PHONY: help model vectors docs bench place layout views signoff checks-cases handoff clean

help:
	@echo "make model      reference model self-checks"
	@echo "make vectors    regenerate the bench's vectors from the model"
	@echo "make docs       build the documents (HTML in build/doc)"
	@echo "make bench      sign-off's lock, design and bench checks at both levels"
	@echo "make synth      synthesize both levels"
	@echo "make place      both levels through placement"
	@echo "make layout     both levels to GDS, with the views of both"
	@echo "make signoff    layouts from a clean checkout, the whole sign-off and the project's own checks"
	@echo "make checks-cases  the project's own checks, each on its bad input"
	@echo "make handoff    collect the hand-off views in build/handoff"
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
	$(MAKE) tile-final tile-views top-final top-views

# Both levels are judged even when the tile fails, and the project's own checks
# follow, so that one run shows every miss. The make fails if any step failed.
signoff: layout
	status=0; \
	$(SIGNOFF) run signoff/mbf_tile.toml -j $(JOBS) --record --out build/signoff/mbf_tile || status=1; \
	$(SIGNOFF) run signoff/mbf_top.toml -j $(JOBS) --record --out build/signoff/mbf_top || status=1; \
	$(MAKE) -k -f tools/checks.mk checks SIGNOFF_TILE=$(abspath build/signoff/mbf_tile) \
		SIGNOFF_TOP=$(abspath build/signoff/mbf_top) || status=1; \
	exit $$status

# the project's own checks, each on its bad input
checks-cases:
	$(MAKE) -f tools/checks.mk checks-cases

HANDOFF := build/handoff

handoff: layout
	rm -rf $(HANDOFF)
	for level in mbf_tile mbf_top; do \
		mkdir -p $(HANDOFF)/$$level; \
		results=$(PNR_WORK)/results/ihp-sg13g2/$$level/base; \
		cp $$results/6_final.gds $(HANDOFF)/$$level/$$level.gds || exit 1; \
		cp $$results/6_final.v $(HANDOFF)/$$level/$$level.v || exit 1; \
		cp $$results/6_final.spef $(HANDOFF)/$$level/$$level.spef || exit 1; \
		cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/ || exit 1; \
		for view in $$level.lef $${level}_slow.lib $${level}_typ.lib $${level}_fast.lib; do \
			cp $$results/$$view $(HANDOFF)/$$level/ || exit 1; \
		done; \
	done

clean:
	rm -rf build/synth build/flow build/ci build/signoff build/handoff build/doc
