# Hand-off views of both levels, and the tile's abstract for the top

VIEW_BUILD ?= build
VIEW_SCRIPT := flow/common/write_views.tcl
VIEW_CORNERS := slow typ fast
TILE_VIEW_DIR := $(VIEW_BUILD)/gcr_tile/views
TILE_VIEW_STAMPS := $(VIEW_BUILD)/gcr_tile/stamps
TILE_ABSTRACT := $(VIEW_BUILD)/gcr_tile/abstract
TILE_ABSTRACT_EARLY := $(VIEW_BUILD)/gcr_tile/abstract_place
GCR_VIEW_DIR := $(VIEW_BUILD)/gcr/views
GCR_VIEW_STAMPS := $(VIEW_BUILD)/gcr/stamps
GCR_VIEW_SDC := constraints/gcr_func.sdc constraints/gcr_shift.sdc constraints/gcr_common.sdc

.PHONY: views views-gcr_tile views-gcr gcr_tile-abstract gcr_tile-abstract-early

# One generator session: level $(1), log $(2), environment $(3)
define view_session
mkdir -p $(VIEW_BUILD)/$(1)/logs
$(3) VIEW_LEVEL=$(1) $(OPENROAD_RUN) $(VIEW_SCRIPT) > $(VIEW_BUILD)/$(1)/logs/$(2).log 2>&1 || \
    { tail -30 $(VIEW_BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

# Parasitics at every corner: $(1) level, $(2) database, $(3) folder, $(4) stamp
define parasitic_views
$(4): $(2) stamp-force
	@$$(STAMP) $$@ $(2) $$(VIEW_SCRIPT) $$(PLATFORM_DIR)/rcx_patterns.rules $$(PLATFORM_DIR)/lef/sg13g2_tech.lef

$(foreach corner,$(VIEW_CORNERS),$(3)/$(1)_$(corner).spef) &: $(4)
	rm -f $(foreach corner,$(VIEW_CORNERS),$(3)/$(1)_$(corner).spef)
	$$(call view_session,$(1),$$(notdir $(4)),VIEW_KIND=parasitics VIEW_DB=$(2) VIEW_DIR=$(3))
endef

# Timing model of one corner: $(1) level, $(2) database, $(3) folder,
# $(4) stamp, $(5) corner, $(6) parasitics, or nothing for a placed database,
# $(7) further inputs, $(8) their environment
define timing_view
$(4): $(2) $(6) stamp-force
	@$$(STAMP) $$@ $(2) $(6) $$(VIEW_SCRIPT) flow/common/views.tcl $(7) build/platform/stamp

$(3)/$(1)_$(5).lib: $(4)
	rm -f $$@
	$$(call view_session,$(1),$$(notdir $(4)),VIEW_KIND=timing VIEW_CORNER=$(5) VIEW_DB=$(2) VIEW_SPEF=$(6) \
	    VIEW_DIR=$(3) $(8))
endef

# Abstract: $(1) level, $(2) database, $(3) folder, $(4) stamp
define abstract_view
$(4): $(2) stamp-force
	@$$(STAMP) $$@ $(2) $$(VIEW_SCRIPT) flow/common/views.tcl build/platform/stamp

$(3)/$(1).lef: $(4)
	rm -f $$@
	$$(call view_session,$(1),$$(notdir $(4)),VIEW_KIND=abstract VIEW_DB=$(2) VIEW_DIR=$(3))
endef

# Netlists, constraints and layout: $(1) level, $(2) database, $(3) GDS,
# $(4) folder, $(5) stamp folder, $(6) constraints
define final_views
$(5)/views_netlist: $(2) stamp-force
	@$$(STAMP) $$@ $(2) $$(VIEW_SCRIPT) flow/common/views.tcl build/platform/stamp

$(4)/$(1).v $(4)/$(1)_pg.v &: $(5)/views_netlist
	rm -f $(4)/$(1).v $(4)/$(1)_pg.v
	$$(call view_session,$(1),views_netlist,VIEW_KIND=netlist VIEW_DB=$(2) VIEW_DIR=$(4))

$(5)/views_constraints: stamp-force
	@$$(STAMP) $$@ $(6) $$(VIEW_SCRIPT)

$(4)/$(1)_func.sdc $(4)/$(1)_shift.sdc &: $(5)/views_constraints
	rm -f $(4)/$(1)_func.sdc $(4)/$(1)_shift.sdc
	$$(call view_session,$(1),views_constraints,VIEW_KIND=constraints VIEW_DIR=$(4))

$(4)/$(1).gds: $(3)
	mkdir -p $(4)
	cp $$< $$@
endef

# Every view of a level
level_view_files = $(addprefix $(2)/$(1),.gds .lef .v _pg.v _func.sdc _shift.sdc \
    $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))

# Tile
$(eval $(call parasitic_views,gcr_tile,$(TILE_FINAL)/6_final.odb,$(TILE_VIEW_DIR),$(TILE_VIEW_STAMPS)/views_parasitics))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,gcr_tile,$(TILE_FINAL)/6_final.odb,$(TILE_VIEW_DIR),\
    $(TILE_VIEW_STAMPS)/views_timing_$(corner),$(corner),$(TILE_VIEW_DIR)/gcr_tile_$(corner).spef,$(TILE_SDC))))
$(eval $(call abstract_view,gcr_tile,$(TILE_FINAL)/6_final.odb,$(TILE_VIEW_DIR),$(TILE_VIEW_STAMPS)/views_abstract))
$(eval $(call final_views,gcr_tile,$(TILE_FINAL)/6_final.odb,$(TILE_FINAL)/6_final.gds,$(TILE_VIEW_DIR),\
    $(TILE_VIEW_STAMPS),$(TILE_SDC)))

views-gcr_tile: $(call level_view_files,gcr_tile,$(TILE_VIEW_DIR))

# Tile abstract for the top
# The top flow reads the tile's LEF and Liberty from one folder and names
# only the LEF as a prerequisite, so the LEF's rule brings the Liberty too.
TILE_ABSTRACT_FILES := gcr_tile.lef $(foreach corner,$(VIEW_CORNERS),gcr_tile_$(corner).lib)

$(TILE_ABSTRACT)/gcr_tile.lef: $(addprefix $(TILE_VIEW_DIR)/,$(TILE_ABSTRACT_FILES))
	mkdir -p $(TILE_ABSTRACT)
	cp $^ $(TILE_ABSTRACT)

gcr_tile-abstract: $(TILE_ABSTRACT)/gcr_tile.lef

# Early tile abstract
# CI places the top against the placed tile, whose chains are already
# stitched, so that it needs no routed tile.
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,gcr_tile,$(TILE_RESULTS)/3_place.odb,$(TILE_ABSTRACT_EARLY),\
    $(TILE_VIEW_STAMPS)/abstract_place_timing_$(corner),$(corner),,$(TILE_SDC))))
$(eval $(call abstract_view,gcr_tile,$(TILE_RESULTS)/3_place.odb,$(TILE_ABSTRACT_EARLY),$(TILE_VIEW_STAMPS)/abstract_place))

$(TILE_ABSTRACT_EARLY)/gcr_tile.lef: | $(foreach corner,$(VIEW_CORNERS),$(TILE_ABSTRACT_EARLY)/gcr_tile_$(corner).lib)

gcr_tile-abstract-early: $(TILE_ABSTRACT_EARLY)/gcr_tile.lef

# Top
# Its timing models read the tile's Liberty from the abstract that the top
# was built against.
$(eval $(call parasitic_views,gcr,$(GCR_FINAL)/6_final.odb,$(GCR_VIEW_DIR),$(GCR_VIEW_STAMPS)/views_parasitics))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,gcr,$(GCR_FINAL)/6_final.odb,$(GCR_VIEW_DIR),\
    $(GCR_VIEW_STAMPS)/views_timing_$(corner),$(corner),$(GCR_VIEW_DIR)/gcr_$(corner).spef,\
    $(GCR_VIEW_SDC) flow/gcr/settings.tcl $(GCR_TILE_ABSTRACT)/gcr_tile_$(corner).lib,\
    TILE_VIEWS=$(GCR_TILE_ABSTRACT))))
$(eval $(call abstract_view,gcr,$(GCR_FINAL)/6_final.odb,$(GCR_VIEW_DIR),$(GCR_VIEW_STAMPS)/views_abstract))
$(eval $(call final_views,gcr,$(GCR_FINAL)/6_final.odb,$(GCR_FINAL)/6_final.gds,$(GCR_VIEW_DIR),\
    $(GCR_VIEW_STAMPS),$(GCR_VIEW_SDC)))

$(foreach corner,$(VIEW_CORNERS),$(GCR_VIEW_STAMPS)/views_timing_$(corner)): $(GCR_TILE_ABSTRACT)/gcr_tile.lef

views-gcr: $(call level_view_files,gcr,$(GCR_VIEW_DIR))

views: views-gcr_tile views-gcr
