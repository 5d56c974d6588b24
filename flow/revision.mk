# revision 2 of the top
# The change of the specification is made on the routed base layout by metal alone. The RTL and
# bench changes are patches in eco/rev2, applied here to a copy of the sources, whose
# synthesis is what equivalence compares the changed layout with.
REV2_DIR = $(BUILD)/gondel_map_rev2
REV2_STAGE = $(BUILD)/gondel_map/rev2
REV2_PATCHES = eco/rev2/rtl.patch eco/rev2/bench.patch
REV2_CHANGES = eco/rev2/gondel_map.txt
BENCH_gondel_map := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"]))')
BENCH_gondel_map_rev2 := $(addprefix $(REV2_DIR)/,$(BENCH_gondel_map))

# patched copy
$(RTL_gondel_map_rev2) $(BENCH_gondel_map_rev2) $(REV2_DIR)/design.json &: design.json $(REV2_PATCHES) \
    $(RTL_gondel_map_source) $(BENCH_gondel_map) flow/patched_design.py
	rm -rf $(REV2_DIR)/rtl $(REV2_DIR)/tb && mkdir -p $(REV2_DIR)
	cp --parents $(RTL_gondel_map_source) $(BENCH_gondel_map) $(REV2_DIR)/
	for file in $(REV2_PATCHES); do patch -d $(REV2_DIR) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$file || exit 1; done
	python3 flow/patched_design.py design.json $(REV2_DIR) > $(REV2_DIR)/design.json.new
	mv $(REV2_DIR)/design.json.new $(REV2_DIR)/design.json

# metal-only change on the routed base layout
$(eval $(call eco_metal_rules,gondel_map,rev2,$(REV2_CHANGES),))

# views of revision 2, each corner in a session of its own
define revision_view_rule
$(REV2_STAGE)/views/gondel_map_$(call lowercase,$(1)).lib: private export VIEW_CORNER = $(1)
$(REV2_STAGE)/views/gondel_map_$(call lowercase,$(1)).lib: private export VIEW_SOURCE = rev2
$(REV2_STAGE)/views/gondel_map_$(call lowercase,$(1)).lib: $(REV2_STAGE)/gondel_map.odb flow/views.tcl flow/corners.tcl \
    $(LAYOUT_COMMON) flow/gondel_map/layers.tcl $(SDC_gondel_map) $(call level_scripts,gondel_map) $(call partition_views,gondel_map)
	$$(call run_stage,gondel_map,rev2_views_$(call lowercase,$(1)),flow/views.tcl)

$(REV2_STAGE)/views/gondel_map_$(call lowercase,$(1)).spef $(REV2_STAGE)/views/rev2_views_$(call lowercase,$(1)).log: \
    $(REV2_STAGE)/views/gondel_map_$(call lowercase,$(1)).lib ;
endef

define revision_shift_view_rule
$(REV2_STAGE)/views/gondel_map_shift_$(call lowercase,$(1)).lib: private export VIEW_CORNER = $(1)
$(REV2_STAGE)/views/gondel_map_shift_$(call lowercase,$(1)).lib: private export VIEW_MODE = shift
$(REV2_STAGE)/views/gondel_map_shift_$(call lowercase,$(1)).lib: private export VIEW_SOURCE = rev2
$(REV2_STAGE)/views/gondel_map_shift_$(call lowercase,$(1)).lib: $(REV2_STAGE)/views/gondel_map_$(call lowercase,$(1)).spef \
    $(foreach partition,$(PARTITIONS_gondel_map),$(BUILD)/$(partition)/views/$(partition)_shift_$(call lowercase,$(1)).lib)
	$$(call run_stage,gondel_map,rev2_views_shift_$(call lowercase,$(1)),flow/views.tcl)
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call revision_view_rule,$(corner))))
$(foreach corner,$(SHIFT_VIEW_CORNERS),$(eval $(call revision_shift_view_rule,$(corner))))
$(REV2_STAGE)/views/gondel_map.lef $(REV2_STAGE)/views/gondel_map.v $(REV2_STAGE)/views/gondel_map.sdc: $(REV2_STAGE)/views/gondel_map_ss.lib ;
$(REV2_STAGE)/views/gondel_map.shift.sdc: $(REV2_STAGE)/views/gondel_map_shift_ss.lib ;
$(REV2_STAGE)/gds.log: $(REV2_STAGE)/final.gds ;

# Revision 2 is built once both base levels are, and its hand-off views replace the base top's.
.PHONY: rev2 rev2-sources
rev2-sources: $(REV2_DIR)/design.json
rev2: $(REV2_DIR)/synth/synth.v $(REV2_STAGE)/final.def $(REV2_STAGE)/final.gds $(VIEWS_DIR)/gondel_map/README.rst

# pictures of revision 2, the spares that the change file takes marked
REV2_SPARES = $(shell sed -n 's|^connect \(spare_[^/]*\)/.*|\1|p' $(REV2_CHANGES) | sort -u)

$(REV2_STAGE)/rev2.png: $(REV2_STAGE)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_TCL=$(TECH_DIR)/tech.tcl BUILD=$(BUILD) PARTITIONS="$(PARTITIONS_gondel_map)" \
	    DEF=$< PNG=$@ PICTURE_MARK="$(REV2_SPARES)" $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > $@.log 2>&1 \
	    || { tail -5 $@.log; exit 1; }

$(REV2_STAGE)/rev2_spares.png: $(REV2_STAGE)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_TCL=$(TECH_DIR)/tech.tcl BUILD=$(BUILD) PARTITIONS="$(PARTITIONS_gondel_map)" \
	    DEF=$< PNG=$@ PICTURE_MARK="$(REV2_SPARES)" PICTURE_MARGIN=6 PICTURE_WIDTH=900 \
	    $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

rev2: $(REV2_STAGE)/rev2.png $(REV2_STAGE)/rev2_spares.png
