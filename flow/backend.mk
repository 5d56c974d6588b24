PYTHON_EXE ?= python3
BACKEND_LEVELS = map_lane gondel_map
VIEW_CORNERS = SS TT FF
KIT_GDS = $(foreach vt,L R SL,$(TECH_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
lowercase = $(shell echo $(1) | tr A-Z a-z)

# A level may have a stage script of its own, which then replaces the common one.
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(2).tcl)

# Above a partition the back end reads its routed views and merges its GDS. The views other
# than Liberty come out of the session of the slow corner.
partition_views = $(foreach partition,$(PARTITIONS_$(1)),$(BUILD)/$(partition)/views/$(partition).lef \
    $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(partition)/views/$(partition)_$(call lowercase,$(corner)).lib))
partition_gds = $(foreach partition,$(PARTITIONS_$(1)),$(BUILD)/$(partition)/final/final.gds)
partition_lefs = $(foreach partition,$(PARTITIONS_$(1)),$(BUILD)/$(partition)/views/$(partition).lef)
level_scripts = $(filter-out flow/$(1)/floorplan.tcl,$(wildcard flow/$(1)/*.tcl))

# view of one corner, in a session with only that corner's libraries
define view_rule
$(BUILD)/$(1)/views/$(1)_$(call lowercase,$(2)).lib: private export VIEW_CORNER = $(2)
$(BUILD)/$(1)/views/$(1)_$(call lowercase,$(2)).lib: $(BUILD)/$(1)/eco/$(1).odb flow/views.tcl flow/corners.tcl $(LAYOUT_COMMON) flow/$(1)/layers.tcl $(SDC_$(1)) \
    $(call level_scripts,$(1)) $(call partition_views,$(1))
	$$(call run_stage,$(1),views_$(call lowercase,$(2)),flow/views.tcl)
endef

define side_views
$(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1).v $(BUILD)/$(1)/views/$(1).sdc: $(BUILD)/$(1)/views/$(1)_ss.lib ;
endef

# stages after detailed placement, each from the database of the one before
define backend_rules
$(BUILD)/$(1)/cts/$(1).odb: $(BUILD)/$(1)/dplace/$(1).odb $(call stage_script,$(1),cts) flow/corners.tcl $(LAYOUT_COMMON) flow/$(1)/layers.tcl $(SDC_$(1)) \
    $(call level_scripts,$(1)) $(call partition_views,$(1))
	$$(call run_stage,$(1),cts,$(call stage_script,$(1),cts))

$(BUILD)/$(1)/route/$(1).odb: $(BUILD)/$(1)/cts/$(1).odb flow/route.tcl flow/corners.tcl $(LAYOUT_COMMON) flow/$(1)/layers.tcl $(SDC_$(1)) \
    $(call level_scripts,$(1)) $(call partition_views,$(1))
	$$(call run_stage,$(1),route,flow/route.tcl)

$(BUILD)/$(1)/eco/$(1).odb: $(BUILD)/$(1)/route/$(1).odb flow/eco.tcl flow/corners.tcl $(LAYOUT_COMMON) flow/$(1)/layers.tcl $(SDC_$(1)) \
    $(call level_scripts,$(1)) $(call partition_views,$(1))
	$$(call run_stage,$(1),eco,flow/eco.tcl)

$(BUILD)/$(1)/final/final.def: $(BUILD)/$(1)/eco/$(1).odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/eco/$(1).odb $$(@D)/final.odb
	cp $(BUILD)/$(1)/eco/$(1).v $$(@D)/final.v
	cp $(BUILD)/$(1)/eco/$(1).def $$@

$(BUILD)/$(1)/final/final.gds: $(BUILD)/$(1)/final/final.def flow/gds.py $(TECH_DIR)/tech.mk $(call partition_gds,$(1)) $(call partition_lefs,$(1))
	$(PYTHON_EXE) flow/gds.py --def $$< --top $(1) --tech $(TECH_PLATFORM)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(call partition_lefs,$(1)) --gds $(KIT_GDS) \
	    $(if $(PARTITIONS_$(1)),--partition-gds $(call partition_gds,$(1))) --empty 'fakeram.*' \
	    --out $$@ > $$(@D)/gds.log 2>&1 || { tail -20 $$(@D)/gds.log; exit 1; }
	@tail -3 $$(@D)/gds.log

$(BUILD)/$(1)/reports/route.png: $(BUILD)/$(1)/route/$(1).odb flow/picture.tcl
	$$(call picture,$(1))
endef
$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_rules,$(level))))
$(foreach level,$(BACKEND_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(level),$(corner)))))
$(foreach level,$(BACKEND_LEVELS),$(eval $(call side_views,$(level))))

.PHONY: cts route eco final views
cts: $(BUILD)/$(LEVEL)/cts/$(LEVEL).odb
route: $(BUILD)/$(LEVEL)/route/$(LEVEL).odb $(BUILD)/$(LEVEL)/reports/route.png
eco: $(BUILD)/$(LEVEL)/eco/$(LEVEL).odb
final: $(BUILD)/$(LEVEL)/final/final.def $(BUILD)/$(LEVEL)/final/final.gds $(BUILD)/$(LEVEL)/reports/route.png
views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(LEVEL)/views/$(LEVEL)_$(call lowercase,$(corner)).lib)
