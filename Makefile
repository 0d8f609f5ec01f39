# Glyph coverage rasterizer: model, bench, flow and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

PYTHON ?= python3
BUILD := build
SIGNOFF ?= signoff

.PHONY: all test ci model cases bench function function-tile early early-tile early-gcr signoff clean

all: test

test: ci

# Reference model and generated cases
model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases
	git diff --exit-code --stat -- tests/cases

# Sign-off checks that need only the sources
bench:
	$(SIGNOFF) run signoff/gcr.toml --only lock,design,bench --out $(BUILD)/signoff/bench-gcr

function:
	$(SIGNOFF) run signoff/gcr.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/function-gcr

function-tile:
	$(SIGNOFF) run signoff/gcr_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/function-gcr_tile

-include flow/gcr_tile.mk
-include flow/gcr.mk
-include flow/views.mk
-include flow/checks.mk

# Constraints and taps of each level on the database that CI placed
early-tile: build/gcr_tile/results/3_place.odb
	$(SIGNOFF) run signoff/gcr_tile.toml --early build/gcr_tile/results/3_place.odb --out $(BUILD)/signoff/early-gcr_tile

early-gcr: $(GCR_RESULTS)/3_1_global_place.odb
	$(SIGNOFF) run signoff/gcr.toml --early $(GCR_RESULTS)/3_1_global_place.odb -D tile_views=$(GCR_TILE_ABSTRACT) \
	    --out $(BUILD)/signoff/early-gcr

early: early-tile early-gcr

# Everything that CI runs on each landing
# The top is placed in a folder of its own against the placed tile's views,
# so that CI needs no routed tile.
ci: model cases function function-tile check-antenna-selftest gcr_tile-place early-tile
	$(MAKE) GCR_BUILD=build/gcr-early GCR_TILE_ABSTRACT=build/gcr_tile/abstract_place \
	    gcr-global-place early-gcr gcr-check-floorplan

# Both levels to GDS and their views, sign-off of each and the own checks
# Every step runs, so that one miss does not hide another, and the target
# fails when any of them failed. The top's run reads the tile's report.
# The tile's sign-off runs beside the top's build, its output in
# $(BUILD)/signoff-gcr_tile.log.
signoff:
	@$(MAKE) --no-print-directory gcr_tile views-gcr_tile
	@status=0; \
	{ $(SIGNOFF) run signoff/gcr_tile.toml -j 4 > $(BUILD)/signoff-gcr_tile.log 2>&1; \
	    echo $$? > $(BUILD)/signoff-gcr_tile.status; } & \
	built=0; $(MAKE) --no-print-directory gcr views-gcr || built=1; \
	wait; cat $(BUILD)/signoff-gcr_tile.log; \
	[ "$$(cat $(BUILD)/signoff-gcr_tile.status)" = 0 ] || status=1; \
	[ $$built = 0 ] || { echo "signoff: the top's build failed"; exit 1; }; \
	$(SIGNOFF) run signoff/gcr.toml -j 8 || status=1; \
	$(MAKE) --no-print-directory check-own || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*

# Pass-through pin order tables and floorplan picture of the routed top
.PHONY: pin-order floorplan-picture cell-breakdown
pin-order: $(GCR_FINAL)/6_final.odb
	openroad -python -no_init -no_splash -exit scripts/pin_order.py $< doc

# Spare cell tables of both routed levels
.PHONY: spare-tables
spare-tables: $(GCR_FINAL)/6_final.odb build/gcr_tile/final/6_final.odb
	openroad -python -no_init -no_splash -exit scripts/spare_table.py build/gcr_tile/final/6_final.odb gcr_tile doc/spares_gcr_tile.rst
	openroad -python -no_init -no_splash -exit scripts/spare_table.py $(GCR_FINAL)/6_final.odb gcr doc/spares_gcr.rst

floorplan-picture: $(GCR_FINAL)/6_final.odb
	openroad -python -no_init -no_splash -exit scripts/floorplan_picture.py $< doc/floorplan.png

# Instances of each level by kind, synthesized and final
BREAKDOWN_DBS ?= $(wildcard build/gcr_tile/results/1_synth.odb build/gcr/results/1_synth.odb) \
    build/gcr_tile/final/6_final.odb build/gcr/final/6_final.odb

cell-breakdown:
	for database in $(BREAKDOWN_DBS); do \
	    BREAKDOWN_DB=$$database openroad -exit -no_init -no_splash scripts/cell_breakdown.tcl | grep -v '^\[INFO'; \
	done
