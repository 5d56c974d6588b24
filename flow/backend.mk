PYTHON_EXE ?= python3
BACKEND_LEVELS = map_lane
VIEW_CORNERS = SS TT FF
KIT_GDS = $(foreach vt,L R SL,$(TECH_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
lowercase = $(shell echo $(1) | tr A-Z a-z)

# view of one corner, in a session with only that corner's libraries
define view_rule
$(BUILD)/$(1)/views/$(1)_$(call lowercase,$(2)).lib: private export VIEW_CORNER = $(2)
$(BUILD)/$(1)/views/$(1)_$(call lowercase,$(2)).lib: $(BUILD)/$(1)/eco/$(1).odb flow/views.tcl flow/corners.tcl $(LAYOUT_COMMON) flow/$(1)/layers.tcl $(SDC_$(1))
	$$(call run_stage,$(1),views_$(call lowercase,$(2)),flow/views.tcl)
endef

# stages after detailed placement, each from the database of the one before
define backend_rules
$(BUILD)/$(1)/cts/$(1).odb: $(BUILD)/$(1)/dplace/$(1).odb flow/cts.tcl flow/corners.tcl $(LAYOUT_COMMON) flow/$(1)/layers.tcl $(SDC_$(1))
	$$(call run_stage,$(1),cts,flow/cts.tcl)

$(BUILD)/$(1)/route/$(1).odb: $(BUILD)/$(1)/cts/$(1).odb flow/route.tcl flow/corners.tcl $(LAYOUT_COMMON) flow/$(1)/layers.tcl $(SDC_$(1))
	$$(call run_stage,$(1),route,flow/route.tcl)

$(BUILD)/$(1)/eco/$(1).odb: $(BUILD)/$(1)/route/$(1).odb flow/eco.tcl flow/corners.tcl $(LAYOUT_COMMON) flow/$(1)/layers.tcl $(SDC_$(1))
	$$(call run_stage,$(1),eco,flow/eco.tcl)

$(BUILD)/$(1)/final/final.def: $(BUILD)/$(1)/eco/$(1).odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/eco/$(1).odb $$(@D)/final.odb
	cp $(BUILD)/$(1)/eco/$(1).v $$(@D)/final.v
	cp $(BUILD)/$(1)/eco/$(1).def $$@

$(BUILD)/$(1)/final/final.gds: $(BUILD)/$(1)/final/final.def flow/gds.py $(TECH_DIR)/tech.mk
	$(PYTHON_EXE) flow/gds.py --def $$< --top $(1) --tech $(TECH_PLATFORM)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(KIT_GDS) --empty 'fakeram.*' \
	    --out $$@ > $$(@D)/gds.log 2>&1 || { tail -20 $$(@D)/gds.log; exit 1; }
	@tail -3 $$(@D)/gds.log

$(BUILD)/$(1)/reports/route.png: $(BUILD)/$(1)/route/$(1).odb flow/picture.tcl
	$$(call picture,$(1))
endef
$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_rules,$(level))))
$(foreach level,$(BACKEND_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(level),$(corner)))))

.PHONY: cts route eco final views
cts: $(BUILD)/$(LEVEL)/cts/$(LEVEL).odb
route: $(BUILD)/$(LEVEL)/route/$(LEVEL).odb $(BUILD)/$(LEVEL)/reports/route.png
eco: $(BUILD)/$(LEVEL)/eco/$(LEVEL).odb
final: $(BUILD)/$(LEVEL)/final/final.def $(BUILD)/$(LEVEL)/final/final.gds $(BUILD)/$(LEVEL)/reports/route.png
views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(LEVEL)/views/$(LEVEL)_$(call lowercase,$(corner)).lib)
