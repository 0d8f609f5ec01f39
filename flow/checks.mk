# Own checks that sign-off does not make: scan shift, four-state start, flat timing, other targets,
# antenna ratios with the macros' insides

CHECK_BUILD ?= build/checks
export CHECK_THREADS ?= 2

# Inputs
# Each level's final database, or its placed one until the final exists.
# Flat timing takes the CTS database before the placed one, because its
# clocks can then be propagated, and the clock figures need a tree. A final
# database is timed with the parasitics of each corner from its level's views
# (make views), and the scripts put slow or fast in place of CORNER.
CHECK_TILE_FINAL := build/gcr_tile/final/6_final.odb
CHECK_TOP_FINAL := build/gcr/final/6_final.odb
CHECK_TILE_DB ?= $(firstword $(wildcard $(CHECK_TILE_FINAL)) build/gcr_tile/results/3_place.odb)
CHECK_TOP_DB ?= $(firstword $(wildcard $(CHECK_TOP_FINAL)) build/gcr/results/3_place.odb)
CHECK_TILE_TIMING_DB ?= $(firstword $(wildcard $(CHECK_TILE_FINAL) build/gcr_tile/results/4_cts.odb) $(CHECK_TILE_DB))
CHECK_TOP_TIMING_DB ?= $(firstword $(wildcard $(CHECK_TOP_FINAL) build/gcr/results/4_cts.odb) $(CHECK_TOP_DB))
CHECK_TILE_CLOCK_DB ?= $(firstword $(wildcard $(CHECK_TILE_FINAL) build/gcr_tile/results/4_cts.odb))
CHECK_TOP_CLOCK_DB ?= $(firstword $(wildcard $(CHECK_TOP_FINAL) build/gcr/results/4_cts.odb))
CHECK_RTL ?= rtl
CHECK_TOP_GDS ?= build/gcr/final/6_final.gds
CHECK_TILE_SPEF ?= $(TILE_VIEW_DIR)/gcr_tile_CORNER.spef
CHECK_TOP_SPEF ?= $(GCR_VIEW_DIR)/gcr_CORNER.spef

.PHONY: check-scan check-xprop check-flat check-targets check-antenna check-antenna-selftest check-own

check-xprop:
	sh scripts/check_xprop.sh $(CHECK_RTL) $(CHECK_BUILD)/xprop

check-scan:
	sh scripts/check_scan.sh $(CHECK_TILE_DB) $(CHECK_TOP_DB) $(CHECK_BUILD)/scan

check-flat:
	sh scripts/check_flat.sh $(CHECK_TILE_TIMING_DB) $(CHECK_TOP_TIMING_DB) $(CHECK_BUILD)/flat \
	    "$(if $(filter %6_final.odb,$(CHECK_TILE_TIMING_DB)),$(CHECK_TILE_SPEF))" \
	    "$(if $(filter %6_final.odb,$(CHECK_TOP_TIMING_DB)),$(CHECK_TOP_SPEF))"

check-targets:
	sh scripts/check_targets.sh $(CHECK_TILE_DB) $(CHECK_TOP_DB) \
	    "$(CHECK_TILE_CLOCK_DB)" "$(CHECK_TOP_CLOCK_DB)" $(CHECK_BUILD)/targets \
	    "$(if $(filter %6_final.odb,$(CHECK_TILE_CLOCK_DB)),$(CHECK_TILE_SPEF))" \
	    "$(if $(filter %6_final.odb,$(CHECK_TOP_CLOCK_DB)),$(CHECK_TOP_SPEF))"

# The top's GDS through the kit's antenna deck in its stricter form, and the
# same check on three small layouts on which it must fail, fail and pass
check-antenna:
	sh scripts/check_antenna.sh $(CHECK_TOP_GDS) gcr $(CHECK_BUILD)/antenna

check-antenna-selftest:
	sh scripts/check_antenna_selftest.sh $(CHECK_BUILD)/antenna-selftest

# All five run, so that one miss does not hide another, and the target
# fails when any of them failed.
check-own:
	@status=0; \
	for check in check-xprop check-scan check-flat check-targets check-antenna; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || { status=1; echo "$$check: FAILED"; }; \
	done; \
	exit $$status
