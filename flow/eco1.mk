# ECO 1 of release 1.4's top: SLVERR on unmapped addresses and ID revision 0x02
#
# Release 1.4's files stay as they are. The RTL and testbench changes are
# patches in eco/, applied to copies under ECO1_BUILD/src, and the netlist
# change is a script on release 1.4's final top database.

ECO1_BUILD ?= build/gcr_eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_STAMPS := $(ECO1_BUILD)/stamps
ECO1_PATCHES := eco/gcr_eco1_rtl.patch eco/gcr_eco1_tb.patch

.PHONY: eco1-src eco1-synth eco1 eco1-bench

# Patched sources
$(ECO1_STAMPS)/src: stamp-force
	@sh flow/common/stamp.sh $@ $(sort $(wildcard rtl/*.sv)) tb/gcr_tb.sv $(ECO1_PATCHES)

$(ECO1_SRC)/patched: $(ECO1_STAMPS)/src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch; done
	touch $@

eco1-src: $(ECO1_SRC)/patched

# The patched RTL, synthesized as the top's flow synthesizes it, for equiv
eco1-synth: $(ECO1_SRC)/patched
	$(MAKE) --no-print-directory GCR_BUILD=$(ECO1_BUILD)/synth \
	    GCR_RTL="$(filter-out $(ECO1_SRC)/rtl/gcr_tile%,$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)))" gcr-synth

eco1-bench: $(ECO1_SRC)/patched
	$(SIGNOFF) run signoff/gcr_eco1.toml --only lock,design,bench --out $(BUILD)/signoff/bench-gcr_eco1

# Netlist change on release 1.4's final top
# The edit step adds the logic and repairs hold with the functional
# constraints, the route step repairs hold with the shift constraints and
# routes what both changed, and the finish step fills, extracts and writes
# the final database. Each step is one openroad session at the fast corner
# (finish at the typical one), on GCR_BACK_THREADS threads.
ECO1_RESULTS := $(ECO1_BUILD)/results
ECO1_REPORTS := $(ECO1_BUILD)/reports
ECO1_FINAL := $(ECO1_BUILD)/final
ECO1_START := $(GCR_FINAL)/6_final.odb
ECO1_SPEF := $(GCR_VIEW_DIR)/gcr_fast.spef
ECO1_INPUTS = eco/gcr_eco1.tcl $(GCR_BACK_INPUTS) constraints/gcr_shift.sdc
ECO1_ENV = $(GCR_ENV) GCR_REPORTS=$(CURDIR)/$(ECO1_REPORTS) GCR_FINAL=$(CURDIR)/$(ECO1_FINAL)

# One session: step $(1), input $(2), output $(3), script $(4)
# The start and end of each step go to logs/eco1_STEP.time, for the ECO's
# run time target in check-targets.
define eco1_stage
mkdir -p $(ECO1_BUILD)/logs $(ECO1_REPORTS) $(ECO1_RESULTS)
date +%s > $(ECO1_BUILD)/logs/eco1_$(1).time
$(ECO1_ENV) ECO1_STEP=$(1) ECO1_INPUT=$(CURDIR)/$(2) ECO1_SPEF=$(CURDIR)/$(ECO1_SPEF) ECO1_OUTPUT=$(CURDIR)/$(3) \
    openroad -threads $(GCR_BACK_THREADS) -exit -no_init -no_splash $(4) > $(ECO1_BUILD)/logs/eco1_$(1).log 2>&1 || \
    { tail -30 $(ECO1_BUILD)/logs/eco1_$(1).log; exit 1; }
date +%s >> $(ECO1_BUILD)/logs/eco1_$(1).time
endef

$(ECO1_STAMPS)/edit: $(ECO1_START) $(ECO1_SPEF) stamp-force
	@sh flow/common/stamp.sh $@ $(ECO1_START) $(ECO1_SPEF) $(ECO1_INPUTS)

$(ECO1_RESULTS)/1_edit.odb: $(ECO1_STAMPS)/edit
	rm -f $@
	$(call eco1_stage,edit,$(ECO1_START),$@,eco/gcr_eco1.tcl)

$(ECO1_STAMPS)/route: $(ECO1_RESULTS)/1_edit.odb stamp-force
	@sh flow/common/stamp.sh $@ $< $(ECO1_SPEF) $(ECO1_INPUTS)

$(ECO1_RESULTS)/2_route.odb: $(ECO1_STAMPS)/route
	rm -f $@
	$(call eco1_stage,route,$(ECO1_RESULTS)/1_edit.odb,$@,eco/gcr_eco1.tcl)

$(ECO1_STAMPS)/finish: $(ECO1_RESULTS)/2_route.odb stamp-force
	@sh flow/common/stamp.sh $@ $< eco/gcr_eco1_finish.tcl $(GCR_BACK_INPUTS)

$(ECO1_FINAL)/6_final.odb: $(ECO1_STAMPS)/finish
	rm -f $@ $(ECO1_FINAL)/6_final.def $(ECO1_FINAL)/6_final.v
	$(call eco1_stage,finish,$(ECO1_RESULTS)/2_route.odb,$@,eco/gcr_eco1_finish.tcl)

# GDS, streamed as the top's is
ECO1_GDS_INPUTS = $(GCR_PLATFORM)/gds/sg13g2_stdcell.gds $(GCR_SRAM_GDS) $(GCR_TILE_GDS)

$(ECO1_STAMPS)/gds: $(ECO1_FINAL)/6_final.odb stamp-force
	@test -f $(GCR_TILE_GDS) || { echo "eco1-gds: the tile's GDS $(GCR_TILE_GDS) is not there yet"; exit 1; }
	@sh flow/common/stamp.sh $@ $(ECO1_FINAL)/6_final.def $(ECO1_GDS_INPUTS) $(GCR_LEFS)

$(ECO1_FINAL)/6_final.gds: $(ECO1_STAMPS)/gds
	rm -f $@
	date +%s > $(ECO1_BUILD)/logs/eco1_gds.time
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(GCR_PLATFORM)/sg13g2.lyt \
	    --output $(ECO1_FINAL)/klayout.lyt --lef-files $(abspath $(GCR_LEFS)) \
	    --reference-dir $(abspath $(ECO1_FINAL)) --map-files $(wildcard $(GCR_PLATFORM)/*.map)
	GDS_ALLOW_EMPTY='RM_IHPSG13_2P_BITKIT_.*' klayout -zz -rd design_name=gcr -rd in_def=$(ECO1_FINAL)/6_final.def \
	    -rd in_files="$(abspath $(ECO1_GDS_INPUTS))" -rd seal_file="" -rd layer_map="" \
	    -rd out_file=$@ -rd tech_file=$(ECO1_FINAL)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_BUILD)/logs/eco1_gds.log 2>&1 || \
	    { tail -30 $(ECO1_BUILD)/logs/eco1_gds.log; rm -f $@; exit 1; }
	date +%s >> $(ECO1_BUILD)/logs/eco1_gds.time

eco1: $(ECO1_FINAL)/6_final.gds

# Hand-off views of the ECO's top, made as release 1.4's are, in their own
# folder and with their own stamps
ECO1_VIEW_DIR := $(ECO1_BUILD)/views
$(eval $(call parasitic_views,gcr,$(ECO1_FINAL)/6_final.odb,$(ECO1_VIEW_DIR),$(ECO1_STAMPS)/eco1_views_parasitics))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,gcr,$(ECO1_FINAL)/6_final.odb,$(ECO1_VIEW_DIR),\
    $(ECO1_STAMPS)/eco1_views_timing_$(corner),$(corner),$(ECO1_VIEW_DIR)/gcr_$(corner).spef,\
    $(GCR_VIEW_SDC) flow/gcr/settings.tcl $(GCR_TILE_ABSTRACT)/gcr_tile_$(corner).lib,\
    TILE_VIEWS=$(GCR_TILE_ABSTRACT))))
$(eval $(call abstract_view,gcr,$(ECO1_FINAL)/6_final.odb,$(ECO1_VIEW_DIR),$(ECO1_STAMPS)/eco1_views_abstract))
$(eval $(call final_views,gcr,$(ECO1_FINAL)/6_final.odb,$(ECO1_FINAL)/6_final.gds,$(ECO1_VIEW_DIR),\
    $(ECO1_STAMPS),$(GCR_VIEW_SDC)))

$(foreach corner,$(VIEW_CORNERS),$(ECO1_STAMPS)/eco1_views_timing_$(corner)): $(GCR_TILE_ABSTRACT)/gcr_tile.lef

views-eco1: $(call level_view_files,gcr,$(ECO1_VIEW_DIR))

.PHONY: views-eco1

# Own checks on the ECO's top, with its patched RTL, its views and the ECO's
# step times
check-own-eco1:
	@CHECK_ECO_TIMES="$(foreach step,edit route finish gds,$(ECO1_BUILD)/logs/eco1_$(step).time)" \
	    $(MAKE) --no-print-directory check-own CHECK_BUILD=build/checks-eco1 \
	    CHECK_TOP_FINAL=$(ECO1_FINAL)/6_final.odb CHECK_TOP_SPEF=$(ECO1_VIEW_DIR)/gcr_CORNER.spef \
	    CHECK_RTL=$(ECO1_SRC)/rtl

.PHONY: check-own-eco1
