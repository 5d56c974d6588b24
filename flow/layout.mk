BUILD ?= build
TECH_DIR ?= $(BUILD)/tech
OPENROAD ?= openroad

# A level is laid out once it has a floorplan script.
LAYOUT_LEVELS := $(patsubst flow/%/floorplan.tcl,%,$(wildcard flow/*/floorplan.tcl))
LAYOUT_COMMON = flow/stage.tcl flow/recovery.tcl $(TECH_DIR)/tech.tcl $(ESTIMATE_HOOK)

# The top places the partitions as abstracts of their placed layout.
PARTITIONS_gondel_map = map_lane

# stage LEVEL STAGE SCRIPT
define run_stage
	@test -n "$(PNR)" || { echo "PNR names no router: include tools/tools.mk"; exit 1; }
	@mkdir -p $(@D) $(BUILD)/$(1)/reports
	@rm -f $@
	LEVEL=$(1) PARTITIONS="$(PARTITIONS_$(1))" BUILD=$(BUILD) TECH_TCL=$(TECH_DIR)/tech.tcl ESTIMATE_HOOK=$(ESTIMATE_HOOK) \
	    $(PNR) -exit -no_init $(3) \
	    > $(@D)/$(2).log 2>&1 || { grep -E '^(ERROR|Error)' $(@D)/$(2).log || tail -20 $(@D)/$(2).log; exit 1; }
	@test ! -f $(BUILD)/$(1)/reports/$(2).txt || cat $(BUILD)/$(1)/reports/$(2).txt
endef

# picture LEVEL
define picture
	QT_QPA_PLATFORM=offscreen TECH_TCL=$(TECH_DIR)/tech.tcl BUILD=$(BUILD) PARTITIONS="$(PARTITIONS_$(1))" \
	    DEF=$(<:.odb=.def) PNG=$@ \
	    $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > $@.log 2>&1 \
	    || { tail -5 $@.log; exit 1; }
endef

# layout stages, each from the database of the one before
define layout_rules
$(BUILD)/$(1)/floorplan/$(1).odb: $(BUILD)/$(1)/synth/synth.v flow/$(1)/floorplan.tcl $(LAYOUT_COMMON) flow/$(1)/layers.tcl $(SDC_$(1)) \
    $(foreach partition,$(PARTITIONS_$(1)),$(BUILD)/$(partition)/abstract/$(partition).lef)
	$$(call run_stage,$(1),floorplan,flow/$(1)/floorplan.tcl)

$(BUILD)/$(1)/swap/$(1).odb: $(BUILD)/$(1)/floorplan/$(1).odb flow/scan_swap.tcl $(LAYOUT_COMMON) flow/$(1)/layers.tcl $(SDC_$(1))
	$$(call run_stage,$(1),swap,flow/scan_swap.tcl)

$(BUILD)/$(1)/spares/$(1).odb: $(BUILD)/$(1)/swap/$(1).odb flow/spares.tcl flow/$(1)/spare_sites.tcl $(LAYOUT_COMMON) flow/$(1)/layers.tcl $(SDC_$(1))
	$$(call run_stage,$(1),spares,flow/spares.tcl)

$(BUILD)/$(1)/place/$(1).odb: $(BUILD)/$(1)/spares/$(1).odb flow/place.tcl $(LAYOUT_COMMON) flow/$(1)/layers.tcl $(SDC_$(1))
	$$(call run_stage,$(1),place,flow/place.tcl)

$(BUILD)/$(1)/stitch/$(1).odb: $(BUILD)/$(1)/place/$(1).odb flow/scan_stitch.tcl $(LAYOUT_COMMON) flow/$(1)/layers.tcl $(SDC_$(1))
	$$(call run_stage,$(1),stitch,flow/scan_stitch.tcl)

$(BUILD)/$(1)/repair/$(1).odb: $(BUILD)/$(1)/stitch/$(1).odb flow/repair.tcl flow/vt_cap.tcl $(LAYOUT_COMMON) flow/$(1)/layers.tcl $(SDC_$(1))
	$$(call run_stage,$(1),repair,flow/repair.tcl)

$(BUILD)/$(1)/dplace/$(1).odb: $(BUILD)/$(1)/repair/$(1).odb flow/detail_place.tcl $(LAYOUT_COMMON) flow/$(1)/layers.tcl $(SDC_$(1))
	$$(call run_stage,$(1),dplace,flow/detail_place.tcl)

$(BUILD)/$(1)/abstract/$(1).lef: $(BUILD)/$(1)/dplace/$(1).odb flow/abstract.tcl $(LAYOUT_COMMON) flow/$(1)/layers.tcl $(SDC_$(1))
	$$(call run_stage,$(1),abstract,flow/abstract.tcl)

$(BUILD)/$(1)/reports/place.png: $(BUILD)/$(1)/place/$(1).odb flow/picture.tcl
	$$(call picture,$(1))

$(BUILD)/$(1)/reports/dplace.png: $(BUILD)/$(1)/dplace/$(1).odb flow/picture.tcl
	$$(call picture,$(1))
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_rules,$(level))))

.PHONY: floorplan swap spares place stitch repair dplace layout abstract
floorplan swap spares stitch repair: %: $(BUILD)/$(LEVEL)/%/$(LEVEL).odb
abstract: $(BUILD)/$(LEVEL)/abstract/$(LEVEL).lef
place: $(BUILD)/$(LEVEL)/place/$(LEVEL).odb $(BUILD)/$(LEVEL)/reports/place.png
dplace layout: $(BUILD)/$(LEVEL)/dplace/$(LEVEL).odb $(BUILD)/$(LEVEL)/reports/place.png $(BUILD)/$(LEVEL)/reports/dplace.png
