# gcr_tile: platform copy, ORFS synthesis and own stages to GDS

TILE_BUILD := build/gcr_tile
TILE_RESULTS := $(TILE_BUILD)/results
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_SDC := constraints/gcr_tile_func.sdc constraints/gcr_tile_shift.sdc constraints/gcr_tile_common.sdc
TILE_RTL ?= $(sort $(wildcard rtl/gcr_tile*.sv)) rtl/gcr_clock_gate.sv
PLATFORM_CONFIG := build/platform/ihp-sg13g2/config.mk
STAMP := sh flow/common/stamp.sh
OPENROAD_RUN := openroad -threads 4 -exit -no_init -no_splash

.PHONY: platform gcr_tile gcr_tile-synth gcr_tile-floorplan gcr_tile-place gcr_tile-cts gcr_tile-grt gcr_tile-route \
    gcr_tile-final gcr_tile-gds stamp-force

stamp-force:

# One openroad session: script flow/gcr_tile/$(1).tcl, log $(2).log, environment $(3)
define tile_stage
mkdir -p $(TILE_BUILD)/logs
echo "$(2) start $$(date +%s)" >> $(TILE_BUILD)/logs/times.txt
$(3) $(OPENROAD_RUN) flow/gcr_tile/$(1).tcl > $(TILE_BUILD)/logs/$(2).log 2>&1 || \
    { tail -30 $(TILE_BUILD)/logs/$(2).log; exit 1; }
echo "$(2) end $$(date +%s)" >> $(TILE_BUILD)/logs/times.txt
endef

# Platform copy
build/platform/stamp: stamp-force
	@$(STAMP) $@ flow/common/make_platform.sh -- $(FLOW_HOME) $(PDK_ROOT)

$(PLATFORM_CONFIG): build/platform/stamp
	sh flow/common/make_platform.sh build/platform

platform: $(PLATFORM_CONFIG)

# Synthesis
$(TILE_STAMPS)/synth: build/platform/stamp stamp-force
	@$(STAMP) $@ $(TILE_RTL) flow/gcr_tile/config.mk $(TILE_SDC) build/platform/stamp

$(TILE_RESULTS)/1_synth.v: $(TILE_STAMPS)/synth $(PLATFORM_CONFIG)
	rm -f $(TILE_RESULTS)/1_1_yosys* $(TILE_RESULTS)/1_2_yosys* $(TILE_RESULTS)/1_synth.*
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/gcr_tile/config.mk \
	    WORK_HOME=$(CURDIR)/$(TILE_BUILD) \
	    RESULTS_DIR=$(CURDIR)/$(TILE_RESULTS) LOG_DIR=$(CURDIR)/$(TILE_BUILD)/logs \
	    REPORTS_DIR=$(CURDIR)/$(TILE_BUILD)/reports OBJECTS_DIR=$(CURDIR)/$(TILE_BUILD)/objects \
	    VERILOG_FILES="$(abspath $(TILE_RTL))" synth
	cp $(TILE_RESULTS)/1_2_yosys.v $@

gcr_tile-synth: $(TILE_RESULTS)/1_synth.v

# Floorplan, scan swap and power grid
$(TILE_STAMPS)/floorplan: $(TILE_RESULTS)/1_synth.v build/platform/stamp stamp-force
	@$(STAMP) $@ $< flow/gcr_tile/floorplan.tcl flow/common/views.tcl flow/common/ties.tcl $(TILE_SDC) build/platform/stamp

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_STAMPS)/floorplan
	rm -f $@
	$(call tile_stage,floorplan,2_floorplan)

gcr_tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb

# Placement
$(TILE_STAMPS)/place: $(TILE_RESULTS)/2_floorplan.odb stamp-force
	@$(STAMP) $@ $< flow/gcr_tile/place.tcl flow/gcr_tile/scan_chains.tcl flow/common/views.tcl \
	    flow/common/ties.tcl flow/common/spares.tcl flow/gcr_tile/input_diodes.tcl $(TILE_SDC)

$(TILE_RESULTS)/3_place.odb: $(TILE_STAMPS)/place
	rm -f $@
	$(call tile_stage,place,3_place)

gcr_tile-place: $(TILE_RESULTS)/3_place.odb


# Clock tree and timing repair
$(TILE_STAMPS)/cts: $(TILE_RESULTS)/3_place.odb stamp-force
	@$(STAMP) $@ $< flow/gcr_tile/cts.tcl flow/common/views.tcl $(TILE_SDC)

$(TILE_RESULTS)/4_cts.odb: $(TILE_STAMPS)/cts
	rm -f $@
	$(call tile_stage,cts,4_cts)

gcr_tile-cts: $(TILE_RESULTS)/4_cts.odb

# Global routing and antenna repair
$(TILE_STAMPS)/grt: $(TILE_RESULTS)/4_cts.odb stamp-force
	@$(STAMP) $@ $< flow/gcr_tile/global_route.tcl flow/gcr_tile/input_diodes.tcl flow/common/views.tcl $(TILE_SDC) \
	    build/platform/stamp

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_STAMPS)/grt
	rm -f $@
	$(call tile_stage,global_route,5_1_grt)

gcr_tile-grt: $(TILE_RESULTS)/5_1_grt.odb

# Detailed routing
$(TILE_STAMPS)/route: $(TILE_RESULTS)/5_1_grt.odb stamp-force
	@$(STAMP) $@ $< flow/gcr_tile/route.tcl flow/common/views.tcl $(TILE_SDC)

$(TILE_RESULTS)/5_2_route.odb: $(TILE_STAMPS)/route
	rm -f $@
	$(call tile_stage,route,5_2_route)

gcr_tile-route: $(TILE_RESULTS)/5_2_route.odb

# Fill, final database, DEF and netlist
TILE_FINAL := $(TILE_BUILD)/final

$(TILE_STAMPS)/final: $(TILE_RESULTS)/5_2_route.odb stamp-force
	@$(STAMP) $@ $< flow/gcr_tile/finish.tcl flow/common/views.tcl $(TILE_SDC)

$(TILE_FINAL)/6_final.odb: $(TILE_STAMPS)/final
	rm -f $(TILE_FINAL)/6_final.*
	mkdir -p $(TILE_FINAL)
	$(call tile_stage,finish,6_final)

gcr_tile-final: $(TILE_FINAL)/6_final.odb

# GDS
# The kit's cell layouts are merged into the streamed DEF by the ORFS
# script. The technology file names its LEFs relative to the DEF's folder,
# or KLayout drops the vias with only a warning.
TILE_LYT := $(TILE_BUILD)/objects/klayout.lyt
PLATFORM_DIR := build/platform/ihp-sg13g2

$(TILE_FINAL)/6_final.gds: $(TILE_FINAL)/6_final.odb
	mkdir -p $(TILE_BUILD)/objects
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(TILE_LYT) --reference-dir $(TILE_FINAL) --map-files $(PLATFORM_DIR)/sg13g2.map \
	    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
	rm -f $@
	klayout -zz -rd design_name=gcr_tile -rd in_def=$(TILE_FINAL)/6_final.def \
	    -rd in_files=$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds -rd seal_file= \
	    -rd out_file=$@ -rd tech_file=$(TILE_LYT) -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TILE_BUILD)/logs/6_gds.log 2>&1 || \
	    { tail -30 $(TILE_BUILD)/logs/6_gds.log; exit 1; }
	! grep -E 'ERROR|WARN' $(TILE_BUILD)/logs/6_gds.log

gcr_tile-gds: $(TILE_FINAL)/6_final.gds

# Views for the top
# flow/views.mk writes the tile's abstract for the top, from the routed tile
# and from the placed one, with the same generator as the hand-off views.
gcr_tile: gcr_tile-abstract gcr_tile-gds
