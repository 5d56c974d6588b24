# hand-off views
# Only where VIEWS_FROM is the build folder does make rebuild the views, so that a copy of a
# build can be packed and checked as it is. A LEVEL on the command line limits the targets to
# that level, as the back end's own call (make final views LEVEL=...) expects.
VIEWS_FROM ?= $(BUILD)
VIEWS_DIR ?= $(BUILD)/views
VIEWS_CONSTRAINTS ?= constraints
view_levels = $(if $(filter command line environment,$(origin LEVEL)),$(LEVEL),$(BACKEND_LEVELS))
view_corners = $(call lowercase,$(VIEW_CORNERS))

# hand-off file and the file of the level that it is copied from
view_files = $(1).gds:final/final.gds $(1).lef:views/$(1).lef $(1).v:views/$(1).v $(1).func.routed.sdc:views/$(1).sdc \
    $(foreach corner,$(view_corners),$(1)_$(corner).lib:views/$(1)_$(corner).lib $(1)_$(corner).spef:views/$(1)_$(corner).spef)
view_targets = $(foreach pair,$(call view_files,$(1)),$(VIEWS_DIR)/$(1)/$(firstword $(subst :, ,$(pair)))) \
    $(foreach file,$(SDC_$(1)),$(VIEWS_DIR)/$(1)/constraints/$(notdir $(file)))

define view_copy
$(VIEWS_DIR)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# The view session of each corner writes its SPEF and log beside the Liberty file, and the GDS
# merge its log beside the GDS.
define view_spef
$(BUILD)/$(1)/views/$(1)_$(2).spef $(BUILD)/$(1)/views/views_$(2).log: $(BUILD)/$(1)/views/$(1)_$(2).lib ;
endef

define view_log
$(BUILD)/$(1)/final/gds.log: $(BUILD)/$(1)/final/final.gds ;
endef

define view_notes
$(VIEWS_DIR)/$(1)/README.rst: $(call view_targets,$(1)) $(VIEWS_FROM)/$(1)/final/gds.log $(VIEWS_FROM)/$(1)/views/views_ss.log flow/views.mk
	@grep -q '^wrote ' $(VIEWS_FROM)/$(1)/final/gds.log || { echo "$(VIEWS_FROM)/$(1)/final/gds.log tells of no GDS written"; exit 1; }
	@{ \
	echo "$(1) hand-off views"; \
	echo "$(1) hand-off views" | sed 's/./=/g'; \
	echo; \
	echo "Copied from $(VIEWS_FROM)/$(1) at commit $$$$(git rev-parse --short HEAD)."; \
	echo; \
	echo "\`\`$(1).gds\`\`"; \
	echo "    Layout, merged with the layouts of the library cells"; \
	echo "    ($$$$(sed -n 's/^wrote .*: \([0-9]*\) cells$$$$/\1/p' $(VIEWS_FROM)/$(1)/final/gds.log) cells)$(if $(PARTITIONS_$(1)), and of $(PARTITIONS_$(1)))."; \
	sed -n 's/^\(.*\) has no layout and stays a black box$$$$/    The SRAM cell \1 is an empty black box, because the kit has no layout for it./p' \
	    $(VIEWS_FROM)/$(1)/final/gds.log; \
	echo "\`\`$(1).lef\`\`"; \
	echo "    Abstract with $$$$(awk '/^  PIN /{pins++} /USE (POWER|GROUND)/{supplies++} END{print pins - supplies}' $(VIEWS_DIR)/$(1)/$(1).lef) signal pins and the VDD and VSS pins."; \
	echo "    Each layer in use is obstructed over the die: $$$$(awk '/^ *OBS/{obs=1} obs && /LAYER M/{print $$$$2}' $(VIEWS_DIR)/$(1)/$(1).lef | sort -u | paste -sd' ')."; \
	grep '^abstract: ' $(VIEWS_FROM)/$(1)/views/views_ss.log | \
	    sed 's/^abstract: \(M[0-9]*\) free in \([0-9]*\) reserved areas, obstructed elsewhere$$$$/    \1 is left free in the \2 reserved bands of the floorplan and obstructed elsewhere./'; \
	echo "\`\`$(1).v\`\`"; \
	echo "    Routed netlist$(if $(PARTITIONS_$(1)), with $(PARTITIONS_$(1)) as a block)."; \
	$(foreach corner,$(view_corners), \
	echo "\`\`$(1)_$(corner).lib\`\`"; \
	echo "    Timing model at $$$$(sed -n 's/^ *nom_voltage *: *\([0-9.]*\);/\1/p' $(VIEWS_DIR)/$(1)/$(1)_$(corner).lib) V and" \
	    "$$$$(sed -n 's/^ *nom_temperature *: *\([-0-9.]*\);/\1/p' $(VIEWS_DIR)/$(1)/$(1)_$(corner).lib) C, written in a session of its own."; \
	echo "\`\`$(1)_$(corner).spef\`\`"; \
	echo "    Parasitics extracted in the same session."; ) \
	echo "\`\`$(1).func.routed.sdc\`\`"; \
	echo "    Functional constraints as the timer resolved them on the routed layout, with the"; \
	echo "    reference registers of the port budgets named."; \
	echo "\`\`constraints/$(1).func.sdc\`\`, \`\`constraints/$(1).shift.sdc\`\`"; \
	echo "    Constraints of the two modes, which read the other files in the folder and the"; \
	echo "    sign-off command's /opt/signoff/sdc.tcl."; \
	echo; \
	echo "The extraction rules are the same at every corner, so the three SPEF files differ"; \
	echo "only in rounding. The timing models leave the on-chip variation of their delay arcs"; \
	echo "to the reader's derate, and their check arcs include it."; \
	} > $$@.new && mv $$@.new $$@
	@echo "wrote $$@"
endef

$(foreach level,$(BACKEND_LEVELS),\
    $(foreach pair,$(call view_files,$(level)),\
        $(eval $(call view_copy,$(level)/$(firstword $(subst :, ,$(pair))),$(VIEWS_FROM)/$(level)/$(lastword $(subst :, ,$(pair))))))\
    $(foreach file,$(SDC_$(level)),\
        $(eval $(call view_copy,$(level)/constraints/$(notdir $(file)),$(VIEWS_CONSTRAINTS)/$(notdir $(file)))))\
    $(foreach corner,$(view_corners),$(eval $(call view_spef,$(level),$(corner))))\
    $(eval $(call view_log,$(level)))\
    $(eval $(call view_notes,$(level))))

.PHONY: views model-check model-check-selftest
views: $(foreach level,$(view_levels),$(VIEWS_DIR)/$(level)/README.rst)

# timing model check
# Each corner runs the netlist side first, whose table the model side compares with. A failed
# pair does not stop the others.
MODEL_CHECK_CORNERS = SS FF
model_check_env = LEVEL=$(1) CORNER=$(2) PARTITIONS="$(PARTITIONS_$(1))" BUILD=$(BUILD) VIEWS_FROM=$(VIEWS_FROM) \
    VIEWS_CONSTRAINTS=$(VIEWS_CONSTRAINTS) TECH_TCL=$(TECH_DIR)/tech.tcl
model_check_inputs = $(foreach level,$(view_levels),$(VIEWS_FROM)/$(level)/final/final.def \
    $(foreach corner,$(call lowercase,$(MODEL_CHECK_CORNERS)),$(VIEWS_FROM)/$(level)/views/$(level)_$(corner).lib \
    $(VIEWS_FROM)/$(level)/views/$(level)_$(corner).spef))

# model_check_pair LEVEL CORNER FOLDER [SETTINGS]
define model_check_pair
mkdir -p $(3) && rm -f $(3)/*_$(call lowercase,$(2)).txt && \
    for side in netlist model; do \
        $(call model_check_env,$(1),$(2)) CHECK_DIR=$(3) SIDE=$$side $(4) $(PNR) -exit -no_init flow/model_check.tcl \
            > $(3)/$${side}_$(call lowercase,$(2)).log 2>&1 || { grep -h '^ERROR' $(3)/$${side}_$(call lowercase,$(2)).log; exit 1; }; \
    done
endef

model-check: $(model_check_inputs)
	@status=0; $(foreach level,$(view_levels),$(foreach corner,$(MODEL_CHECK_CORNERS), \
	    ( $(call model_check_pair,$(level),$(corner),$(VIEWS_FROM)/$(level)/model_check) ) || status=1; \
	    f=$(VIEWS_FROM)/$(level)/model_check/check_$(call lowercase,$(corner)).txt; \
	    [ ! -f $$f ] || grep -E 'FAIL|^model check of .*: ' $$f;)) exit $$status

# the partition's FF model checked as if it were its SS model
model-check-selftest: $(model_check_inputs)
	@folder=$(VIEWS_FROM)/map_lane/model_check_selftest; \
	    if ( $(call model_check_pair,map_lane,SS,$$folder,MODEL=$(VIEWS_FROM)/map_lane/views/map_lane_ff.lib) ); then \
	    echo "model check self-test: the FF model passed as the SS model"; exit 1; fi; \
	    grep -A3 '^faults:' $$folder/check_ss.txt; \
	    if grep -q "nom_voltage" $$folder/check_ss.txt && grep -Eq 'arcs differ by more than' $$folder/check_ss.txt; then \
	    echo "model check self-test: the FF model fails as the SS model, as it must"; \
	    else echo "model check self-test: the FF model was not caught"; exit 1; fi
