# gcr top: ORFS synthesis against the tile's abstract, then own stages to GDS

GCR_BUILD ?= build/gcr
GCR_RESULTS := $(GCR_BUILD)/results
GCR_REPORTS := $(GCR_BUILD)/reports
GCR_STAMPS := $(GCR_BUILD)/stamps
GCR_PLATFORM := build/platform/ihp-sg13g2
GCR_TILE_ABSTRACT ?= build/gcr_tile/abstract
GCR_TILE_VIEWS = $(GCR_TILE_ABSTRACT)/gcr_tile.lef $(GCR_TILE_ABSTRACT)/gcr_tile_slow.lib
GCR_RTL ?= $(filter-out rtl/gcr_tile%,$(sort $(wildcard rtl/*.sv)))
GCR_SDC := flow/gcr/flow.sdc constraints/gcr_func.sdc constraints/gcr_common.sdc
GCR_TCL := flow/gcr/common.tcl flow/gcr/settings.tcl flow/gcr/pins.txt flow/common/ties.tcl flow/common/spares.tcl
GCR_FINAL := $(GCR_BUILD)/final
GCR_ENV = GCR_RESULTS=$(CURDIR)/$(GCR_RESULTS) GCR_REPORTS=$(CURDIR)/$(GCR_REPORTS) \
    GCR_FINAL=$(CURDIR)/$(GCR_FINAL) \
    PLATFORM_DIR=$(CURDIR)/$(GCR_PLATFORM) TILE_ABSTRACT=$(abspath $(GCR_TILE_ABSTRACT))

.PHONY: gcr gcr-synth gcr-floorplan gcr-global-place gcr-place gcr-check-floorplan \
    gcr-cts gcr-clock-route gcr-hold gcr-route gcr-eco gcr-finish gcr-gds

# Threads of the stages from the clock tree on. Results repeat exactly only at
# the same count; the stages up to placement, which CI runs, keep four.
GCR_BACK_THREADS ?= 8

# One openroad session: script flow/gcr/$(1).tcl, $(2) threads (four if not
# given), further environment $(3), log $(4).log ($(1).log if not given).
# Each session's start and end go to logs/times.txt.
define gcr_stage
mkdir -p $(GCR_BUILD)/logs $(GCR_REPORTS)
echo "$(or $(4),$(1)) start $$(date +%s)" >> $(GCR_BUILD)/logs/times.txt
$(GCR_ENV) $(3) openroad -threads $(or $(2),4) -exit -no_init -no_splash flow/gcr/$(1).tcl > $(GCR_BUILD)/logs/$(or $(4),$(1)).log 2>&1 || \
    { tail -30 $(GCR_BUILD)/logs/$(or $(4),$(1)).log; exit 1; }
echo "$(or $(4),$(1)) end $$(date +%s)" >> $(GCR_BUILD)/logs/times.txt
endef

# One repair session on the routed top: step $(1), input $(2), its
# parasitics $(3), output $(4), further environment $(5), log eco_$(1).log
define gcr_eco
mkdir -p $(GCR_BUILD)/logs $(GCR_REPORTS)
echo "eco_$(1) start $$(date +%s)" >> $(GCR_BUILD)/logs/times.txt
$(GCR_ENV) ECO_STEP=$(1) ECO_INPUT=$(CURDIR)/$(2) ECO_SPEF=$(CURDIR)/$(3) ECO_OUTPUT=$(CURDIR)/$(4) $(5) \
    openroad -threads $(GCR_BACK_THREADS) -exit -no_init -no_splash flow/gcr/eco.tcl > $(GCR_BUILD)/logs/eco_$(1).log 2>&1 || \
    { tail -30 $(GCR_BUILD)/logs/eco_$(1).log; exit 1; }
echo "eco_$(1) end $$(date +%s)" >> $(GCR_BUILD)/logs/times.txt
endef

# Synthesis
$(GCR_STAMPS)/synth: $(GCR_TILE_ABSTRACT)/gcr_tile.lef build/platform/stamp stamp-force
	@sh flow/common/stamp.sh $@ $(GCR_RTL) flow/gcr/config.mk $(GCR_SDC) $(GCR_TILE_VIEWS) build/platform/stamp

$(GCR_RESULTS)/1_synth.odb: $(GCR_STAMPS)/synth $(PLATFORM_CONFIG)
	rm -f $(GCR_RESULTS)/1_1_yosys* $(GCR_RESULTS)/1_2_yosys* $(GCR_RESULTS)/1_synth.*
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/gcr/config.mk \
	    WORK_HOME=$(CURDIR)/$(GCR_BUILD) NUM_CORES=4 \
	    RESULTS_DIR=$(CURDIR)/$(GCR_RESULTS) LOG_DIR=$(CURDIR)/$(GCR_BUILD)/logs \
	    REPORTS_DIR=$(CURDIR)/$(GCR_REPORTS) OBJECTS_DIR=$(CURDIR)/$(GCR_BUILD)/objects \
	    TILE_ABSTRACT=$(abspath $(GCR_TILE_ABSTRACT)) VERILOG_FILES="$(abspath $(GCR_RTL))" synth
	cp $(GCR_RESULTS)/1_2_yosys.v $(GCR_RESULTS)/1_synth.v

gcr-synth: $(GCR_RESULTS)/1_synth.odb

# Floorplan, scan cells and power grid
$(GCR_STAMPS)/floorplan: $(GCR_RESULTS)/1_synth.odb stamp-force
	@sh flow/common/stamp.sh $@ $< flow/gcr/floorplan.tcl $(GCR_TCL) $(GCR_SDC) $(GCR_TILE_VIEWS) build/platform/stamp

$(GCR_RESULTS)/2_floorplan.odb: $(GCR_STAMPS)/floorplan
	rm -f $@
	$(call gcr_stage,floorplan)

gcr-floorplan: $(GCR_RESULTS)/2_floorplan.odb

# Global placement and scan chains
$(GCR_STAMPS)/global_place: $(GCR_RESULTS)/2_floorplan.odb stamp-force
	@sh flow/common/stamp.sh $@ $< flow/gcr/global_place.tcl $(GCR_TCL) $(GCR_SDC) $(GCR_TILE_VIEWS) build/platform/stamp

$(GCR_RESULTS)/3_1_global_place.odb: $(GCR_STAMPS)/global_place
	rm -f $@
	$(call gcr_stage,global_place)

gcr-global-place: $(GCR_RESULTS)/3_1_global_place.odb

# Repair, detailed placement and timing
$(GCR_STAMPS)/place: $(GCR_RESULTS)/3_1_global_place.odb stamp-force
	@sh flow/common/stamp.sh $@ $< flow/gcr/place.tcl $(GCR_TCL) $(GCR_SDC) $(GCR_TILE_VIEWS) build/platform/stamp

$(GCR_RESULTS)/3_place.odb: $(GCR_STAMPS)/place
	rm -f $@
	$(call gcr_stage,place)

gcr-place: $(GCR_RESULTS)/3_place.odb

# Stages after placement
# They read the tile's views at every corner, so a new abstract from the
# routed tile reruns them.
GCR_TILE_CORNER_VIEWS = $(GCR_TILE_ABSTRACT)/gcr_tile.lef $(foreach corner,slow fast typ,$(GCR_TILE_ABSTRACT)/gcr_tile_$(corner).lib)
GCR_BACK_TCL := $(GCR_TCL) flow/gcr/back_end.tcl
GCR_BACK_INPUTS = $(GCR_BACK_TCL) $(GCR_SDC) $(GCR_TILE_CORNER_VIEWS) build/platform/stamp

# Clock tree, block branches, setup and hold repair at the slow corner
$(GCR_STAMPS)/cts: $(GCR_RESULTS)/3_place.odb stamp-force
	@sh flow/common/stamp.sh $@ $< flow/gcr/cts.tcl $(GCR_BACK_INPUTS)

$(GCR_RESULTS)/4_1_cts.odb: $(GCR_STAMPS)/cts
	rm -f $@
	$(call gcr_stage,cts,$(GCR_BACK_THREADS))

gcr-cts: $(GCR_RESULTS)/4_1_cts.odb

# Clock tree balanced on global routes at the slow corner
$(GCR_STAMPS)/clock_route: $(GCR_RESULTS)/4_1_cts.odb stamp-force
	@sh flow/common/stamp.sh $@ $< flow/gcr/clock_route.tcl $(GCR_BACK_INPUTS)

$(GCR_RESULTS)/4_2_clock.odb: $(GCR_STAMPS)/clock_route
	rm -f $@
	$(call gcr_stage,clock_route,$(GCR_BACK_THREADS))

gcr-clock-route: $(GCR_RESULTS)/4_2_clock.odb

# Hold repair at the fast corner on placement estimates, with the functional
# and then the shift constraints
$(GCR_STAMPS)/hold: $(GCR_RESULTS)/4_2_clock.odb stamp-force
	@sh flow/common/stamp.sh $@ $< flow/gcr/hold.tcl $(GCR_BACK_INPUTS)

$(GCR_RESULTS)/4_3_hold.odb: $(GCR_STAMPS)/hold
	rm -f $@
	$(call gcr_stage,hold,$(GCR_BACK_THREADS),HOLD_MODE=func)

$(GCR_STAMPS)/hold_shift: $(GCR_RESULTS)/4_3_hold.odb stamp-force
	@sh flow/common/stamp.sh $@ $< flow/gcr/hold.tcl flow/gcr/flow_shift.sdc constraints/gcr_shift.sdc $(GCR_BACK_INPUTS)

$(GCR_RESULTS)/4_cts.odb: $(GCR_STAMPS)/hold_shift
	rm -f $@
	$(call gcr_stage,hold,$(GCR_BACK_THREADS),HOLD_MODE=shift,hold_shift)

gcr-hold: $(GCR_RESULTS)/4_cts.odb

# Antenna cells, global and detailed routing
$(GCR_STAMPS)/route: $(GCR_RESULTS)/4_cts.odb stamp-force
	@sh flow/common/stamp.sh $@ $< flow/gcr/route.tcl flow/gcr/edge_diodes.tcl $(GCR_BACK_INPUTS)

$(GCR_RESULTS)/5_route.odb: $(GCR_STAMPS)/route
	rm -f $@
	$(call gcr_stage,route,$(GCR_BACK_THREADS))

gcr-route: $(GCR_RESULTS)/5_route.odb

# Repair on the routed top's extracted parasitics, in at most two passes of
# three sessions: slow-corner repair, functional hold and shift hold at the
# fast corner. The first two sessions of a pass leave their nets unrouted,
# and the third routes them. The second pass repairs only what the first
# leaves (flow/gcr/eco.tcl). The routed top is extracted at both corners
# first (flow/gcr/extract.tcl).
GCR_ECO_TCL = flow/gcr/eco.tcl flow/gcr/edge_diodes.tcl flow/gcr/parasitics.tcl flow/gcr/flow_shift.sdc constraints/gcr_shift.sdc

$(GCR_STAMPS)/eco_slow: $(GCR_RESULTS)/5_route.odb stamp-force
	@sh flow/common/stamp.sh $@ $< $(GCR_ECO_TCL) flow/gcr/extract.tcl $(GCR_BACK_INPUTS)

$(GCR_RESULTS)/5_2_eco_slow.odb: $(GCR_STAMPS)/eco_slow
	rm -f $@ $(GCR_RESULTS)/5_route_slow.spef $(GCR_RESULTS)/5_route_fast.spef
	$(GCR_ENV) EXTRACT_INPUT=$(CURDIR)/$(GCR_RESULTS)/5_route.odb \
	    openroad -threads $(GCR_BACK_THREADS) -exit -no_init -no_splash flow/gcr/extract.tcl > $(GCR_BUILD)/logs/extract_route.log 2>&1 || \
	    { tail -30 $(GCR_BUILD)/logs/extract_route.log; exit 1; }
	$(call gcr_eco,slow,$(GCR_RESULTS)/5_route.odb,$(GCR_RESULTS)/5_route_slow.spef,$@,ECO_CLOCK_SPEF=$(CURDIR)/$(GCR_RESULTS)/5_route_slow.spef)

$(GCR_STAMPS)/eco_fast: $(GCR_RESULTS)/5_2_eco_slow.odb stamp-force
	@sh flow/common/stamp.sh $@ $< $(GCR_ECO_TCL) $(GCR_BACK_INPUTS)

$(GCR_RESULTS)/5_3_eco_fast.odb: $(GCR_STAMPS)/eco_fast
	rm -f $@
	$(call gcr_eco,fast,$(GCR_RESULTS)/5_2_eco_slow.odb,$(GCR_RESULTS)/5_route_fast.spef,$@)

$(GCR_STAMPS)/eco_shift: $(GCR_RESULTS)/5_3_eco_fast.odb stamp-force
	@sh flow/common/stamp.sh $@ $< $(GCR_ECO_TCL) $(GCR_BACK_INPUTS)

$(GCR_RESULTS)/5_4_eco_shift.odb: $(GCR_STAMPS)/eco_shift
	rm -f $@
	$(call gcr_eco,shift,$(GCR_RESULTS)/5_3_eco_fast.odb,$(GCR_RESULTS)/5_route_fast.spef,$@)

$(GCR_STAMPS)/eco_guard: $(GCR_RESULTS)/5_4_eco_shift.odb stamp-force
	@sh flow/common/stamp.sh $@ $< $(GCR_ECO_TCL) $(GCR_BACK_INPUTS)

$(GCR_RESULTS)/5_5_eco_guard.odb: $(GCR_STAMPS)/eco_guard
	rm -f $@
	$(call gcr_eco,guard,$(GCR_RESULTS)/5_4_eco_shift.odb,$(GCR_RESULTS)/5_4_eco_shift_slow.spef,$@)

$(GCR_STAMPS)/eco_hold: $(GCR_RESULTS)/5_5_eco_guard.odb stamp-force
	@sh flow/common/stamp.sh $@ $< $(GCR_ECO_TCL) $(GCR_BACK_INPUTS)

$(GCR_RESULTS)/5_6_eco_hold.odb: $(GCR_STAMPS)/eco_hold
	rm -f $@
	$(call gcr_eco,hold,$(GCR_RESULTS)/5_5_eco_guard.odb,$(GCR_RESULTS)/5_4_eco_shift_fast.spef,$@)

$(GCR_STAMPS)/eco_hold_shift: $(GCR_RESULTS)/5_6_eco_hold.odb stamp-force
	@sh flow/common/stamp.sh $@ $< $(GCR_ECO_TCL) $(GCR_BACK_INPUTS)

$(GCR_RESULTS)/5_7_eco_hold_shift.odb: $(GCR_STAMPS)/eco_hold_shift
	rm -f $@
	$(call gcr_eco,hold_shift,$(GCR_RESULTS)/5_6_eco_hold.odb,$(GCR_RESULTS)/5_4_eco_shift_fast.spef,$@)

gcr-eco: $(GCR_RESULTS)/5_7_eco_hold_shift.odb

# Filler, final database, netlist, parasitics and IR drop
$(GCR_STAMPS)/finish: $(GCR_RESULTS)/5_7_eco_hold_shift.odb stamp-force
	@sh flow/common/stamp.sh $@ $< flow/gcr/finish.tcl flow/gcr/edge_diodes.tcl $(GCR_BACK_INPUTS)

$(GCR_FINAL)/6_final.odb: $(GCR_STAMPS)/finish
	rm -f $@ $(GCR_FINAL)/6_final.def $(GCR_FINAL)/6_final.v
	$(call gcr_stage,finish,$(GCR_BACK_THREADS))

gcr-finish: $(GCR_FINAL)/6_final.odb

# GDS
# KLayout streams the DEF with the cells' layouts, the kit's SRAM and the
# routed tile. Its technology file finds the LEFs relative to the DEF's
# folder, so it is generated there. The SRAM's LEF also lists the bit-cell
# kit's cells, which the design never places and the macro's GDS holds under
# other names, so they may stay empty.
GCR_TILE_GDS ?= build/gcr_tile/final/6_final.gds
GCR_SRAM_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
GCR_GDS_INPUTS = $(GCR_PLATFORM)/gds/sg13g2_stdcell.gds $(GCR_SRAM_GDS) $(GCR_TILE_GDS)
GCR_LEFS = $(GCR_PLATFORM)/lef/sg13g2_tech.lef $(GCR_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(GCR_PLATFORM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(GCR_TILE_ABSTRACT)/gcr_tile.lef

$(GCR_STAMPS)/gds: $(GCR_FINAL)/6_final.odb stamp-force
	@test -f $(GCR_TILE_GDS) || { echo "gcr-gds: the tile's GDS $(GCR_TILE_GDS) is not there yet"; exit 1; }
	@sh flow/common/stamp.sh $@ $(GCR_FINAL)/6_final.def $(GCR_GDS_INPUTS) $(GCR_LEFS)

$(GCR_FINAL)/6_final.gds: $(GCR_STAMPS)/gds
	rm -f $@
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(GCR_PLATFORM)/sg13g2.lyt \
	    --output $(GCR_FINAL)/klayout.lyt --lef-files $(abspath $(GCR_LEFS)) \
	    --reference-dir $(abspath $(GCR_FINAL)) --map-files $(wildcard $(GCR_PLATFORM)/*.map)
	GDS_ALLOW_EMPTY='RM_IHPSG13_2P_BITKIT_.*' klayout -zz -rd design_name=gcr -rd in_def=$(GCR_FINAL)/6_final.def \
	    -rd in_files="$(abspath $(GCR_GDS_INPUTS))" -rd seal_file="" -rd layer_map="" \
	    -rd out_file=$@ -rd tech_file=$(GCR_FINAL)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py > $(GCR_BUILD)/logs/gds.log 2>&1 || \
	    { tail -30 $(GCR_BUILD)/logs/gds.log; rm -f $@; exit 1; }

gcr-gds: $(GCR_FINAL)/6_final.gds

gcr: gcr-gds

# Floorplan and scan targets on the placed top and the placed tile
gcr-check-floorplan: $(GCR_RESULTS)/3_place.odb build/gcr_tile/results/3_place.odb
	GCR_DB=$(GCR_RESULTS)/3_place.odb TILE_DB=build/gcr_tile/results/3_place.odb \
	    openroad -threads 4 -exit -no_init -no_splash flow/check_floorplan.tcl
