# hand-off views
# Only where VIEWS_FROM is the build folder does make rebuild the views, so that a copy of a
# build can be packed and checked as it is. A LEVEL on the command line limits the targets to
# that level, as the back end's own call (make final views LEVEL=...) expects.
VIEWS_FROM ?= $(BUILD)
VIEWS_DIR ?= $(BUILD)/views
VIEWS_CONSTRAINTS ?= constraints
view_levels = $(if $(filter command line environment,$(origin LEVEL)),$(LEVEL),$(BACKEND_LEVELS))
view_corners = $(call lowercase,$(VIEW_CORNERS))
SHIFT_VIEW_CORNERS = SS FF
shift_corners = $(call lowercase,$(SHIFT_VIEW_CORNERS))

# hand-off file and the file of the level that it is copied from
# A level whose hand-off is a revision made by a metal-only change (HANDOFF_STAGE_LEVEL) is
# copied from that stage's folder.
handoff_gds = $(if $(HANDOFF_STAGE_$(1)),$(HANDOFF_STAGE_$(1))/final.gds,final/final.gds)
handoff_gds_log = $(if $(HANDOFF_STAGE_$(1)),$(HANDOFF_STAGE_$(1))/gds.log,final/gds.log)
handoff_views = $(if $(HANDOFF_STAGE_$(1)),$(HANDOFF_STAGE_$(1))/views,views)
handoff_views_log = $(call handoff_views,$(1))/$(if $(HANDOFF_STAGE_$(1)),$(HANDOFF_STAGE_$(1))_)views_ss.log
view_files = $(1).gds:$(call handoff_gds,$(1)) $(1).lef:$(call handoff_views,$(1))/$(1).lef $(1).v:$(call handoff_views,$(1))/$(1).v \
    $(1).func.routed.sdc:$(call handoff_views,$(1))/$(1).sdc $(1).shift.routed.sdc:$(call handoff_views,$(1))/$(1).shift.sdc \
    $(foreach corner,$(view_corners),$(1)_$(corner).lib:$(call handoff_views,$(1))/$(1)_$(corner).lib \
        $(1)_$(corner).spef:$(call handoff_views,$(1))/$(1)_$(corner).spef) \
    $(foreach corner,$(shift_corners),$(1)_shift_$(corner).lib:$(call handoff_views,$(1))/$(1)_shift_$(corner).lib)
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

# shift-mode view of one corner
# The session reads the parasitics of the functional session of its corner. Above a partition
# it reads the partition's shift-mode models, because a model keeps the case values that it
# was written with and those set at this level do not reach into it.
define shift_view_rule
$(BUILD)/$(1)/views/$(1)_shift_$(3).lib: private export VIEW_CORNER = $(2)
$(BUILD)/$(1)/views/$(1)_shift_$(3).lib: private export VIEW_MODE = shift
$(BUILD)/$(1)/views/$(1)_shift_$(3).lib: $(BUILD)/$(1)/views/$(1)_$(3).spef \
    $(foreach partition,$(PARTITIONS_$(1)),$(BUILD)/$(partition)/views/$(partition)_shift_$(3).lib)
	$$(call run_stage,$(1),views_shift_$(3),flow/views.tcl)

$(BUILD)/$(1)/views/views_shift_$(3).log: $(BUILD)/$(1)/views/$(1)_shift_$(3).lib ;
endef

define shift_sdc
$(BUILD)/$(1)/views/$(1).shift.sdc: $(BUILD)/$(1)/views/$(1)_shift_ss.lib ;
endef

define view_log
$(BUILD)/$(1)/final/gds.log: $(BUILD)/$(1)/final/final.gds ;
endef

define view_notes
$(VIEWS_DIR)/$(1)/README.rst: $(call view_targets,$(1)) $(VIEWS_FROM)/$(1)/$(call handoff_gds_log,$(1)) $(VIEWS_FROM)/$(1)/$(call handoff_views_log,$(1)) flow/views.mk
	@grep -q '^wrote ' $(VIEWS_FROM)/$(1)/$(call handoff_gds_log,$(1)) || { echo "$(VIEWS_FROM)/$(1)/$(call handoff_gds_log,$(1)) tells of no GDS written"; exit 1; }
	@{ \
	echo "$(1) hand-off views"; \
	echo "$(1) hand-off views" | sed 's/./=/g'; \
	echo; \
	echo "Copied from $(VIEWS_FROM)/$(1)$(if $(HANDOFF_STAGE_$(1)),/$(HANDOFF_STAGE_$(1))) at commit $$$$(git rev-parse --short HEAD)."; \
	$(if $(HANDOFF_NOTE_$(1)),echo; echo "$(HANDOFF_NOTE_$(1))";) \
	echo; \
	echo "\`\`$(1).gds\`\`"; \
	echo "    Layout, merged with the layouts of the library cells"; \
	echo "    ($$$$(sed -n 's/^wrote .*: \([0-9]*\) cells$$$$/\1/p' $(VIEWS_FROM)/$(1)/$(call handoff_gds_log,$(1))) cells)$(if $(PARTITIONS_$(1)), and of $(PARTITIONS_$(1)))."; \
	sed -n 's/^\(.*\) has no layout and stays a black box$$$$/    The SRAM cell \1 is an empty black box, because the kit has no layout for it./p' \
	    $(VIEWS_FROM)/$(1)/$(call handoff_gds_log,$(1)); \
	echo "\`\`$(1).lef\`\`"; \
	echo "    Abstract with $$$$(awk '/^  PIN /{pins++} /USE (POWER|GROUND)/{supplies++} END{print pins - supplies}' $(VIEWS_DIR)/$(1)/$(1).lef) signal pins and the VDD and VSS pins."; \
	echo "    Each layer in use is obstructed over the die: $$$$(awk '/^ *OBS/{obs=1} obs && /LAYER M/{print $$$$2}' $(VIEWS_DIR)/$(1)/$(1).lef | sort -u | paste -sd' ')."; \
	grep '^abstract: ' $(VIEWS_FROM)/$(1)/$(call handoff_views_log,$(1)) | \
	    sed 's/^abstract: \(M[0-9]*\) free in \([0-9]*\) reserved areas, obstructed elsewhere$$$$/    \1 is left free in the \2 reserved bands of the floorplan and obstructed elsewhere./'; \
	echo "\`\`$(1).v\`\`"; \
	echo "    Routed netlist$(if $(PARTITIONS_$(1)), with $(PARTITIONS_$(1)) as a block)."; \
	$(foreach corner,$(view_corners), \
	echo "\`\`$(1)_$(corner).lib\`\`"; \
	echo "    Timing model at $$$$(sed -n 's/^ *nom_voltage *: *\([0-9.]*\);/\1/p' $(VIEWS_DIR)/$(1)/$(1)_$(corner).lib) V and" \
	    "$$$$(sed -n 's/^ *nom_temperature *: *\([-0-9.]*\);/\1/p' $(VIEWS_DIR)/$(1)/$(1)_$(corner).lib) C, written in a session of its own."; \
	echo "\`\`$(1)_$(corner).spef\`\`"; \
	echo "    Parasitics extracted in the same session."; ) \
	$(foreach corner,$(shift_corners), \
	echo "\`\`$(1)_shift_$(corner).lib\`\`"; \
	echo "    Timing model in shift mode (\`\`scan_mode\`\` and \`\`scan_en\`\` at 1) at" \
	    "$$$$(sed -n 's/^ *nom_voltage *: *\([0-9.]*\);/\1/p' $(VIEWS_DIR)/$(1)/$(1)_shift_$(corner).lib) V and" \
	    "$$$$(sed -n 's/^ *nom_temperature *: *\([-0-9.]*\);/\1/p' $(VIEWS_DIR)/$(1)/$(1)_shift_$(corner).lib) C,"; \
	echo "    written in a session of its own with the parasitics of \`\`$(1)_$(corner).spef\`\`$(if $(PARTITIONS_$(1)),,.)"; \
	$(if $(PARTITIONS_$(1)),echo "    and the shift-mode models of $(PARTITIONS_$(1))."; ) ) \
	echo "\`\`$(1).func.routed.sdc\`\`, \`\`$(1).shift.routed.sdc\`\`"; \
	echo "    Constraints of each mode as the timer resolved them on the routed layout, with the"; \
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
    $(foreach corner,$(SHIFT_VIEW_CORNERS),$(eval $(call shift_view_rule,$(level),$(corner),$(call lowercase,$(corner)))))\
    $(eval $(call shift_sdc,$(level)))\
    $(eval $(call view_log,$(level)))\
    $(eval $(call view_notes,$(level))))

.PHONY: views model-check model-check-selftest
views: $(foreach level,$(view_levels),$(if $(HANDOFF_STAGE_$(level)),,$(VIEWS_DIR)/$(level)/README.rst))

# timing model check
# Each mode and corner runs the netlist side first, whose table the model side compares with.
# A failed pair does not stop the others.
MODEL_CHECK_CORNERS = SS TT FF
MODEL_CHECK_SHIFT_CORNERS = $(SHIFT_VIEW_CORNERS)
model_checks = $(addprefix func:,$(MODEL_CHECK_CORNERS)) $(addprefix shift:,$(MODEL_CHECK_SHIFT_CORNERS))
model_tag = $(if $(filter shift,$(1)),shift_)$(call lowercase,$(2))
check_mode = $(word 1,$(subst :, ,$(1)))
check_corner = $(word 2,$(subst :, ,$(1)))
check_tag = $(call model_tag,$(call check_mode,$(1)),$(call check_corner,$(1)))
# The check reads each level's hand-off: its final layout and views, or those of the revision
# that it hands off (HANDOFF_STAGE_LEVEL).
model_check_env = LEVEL=$(1) MODE=$(2) CORNER=$(3) PARTITIONS="$(PARTITIONS_$(1))" BUILD=$(BUILD) VIEWS_FROM=$(VIEWS_FROM) \
    VIEWS_CONSTRAINTS=$(VIEWS_CONSTRAINTS) TECH_TCL=$(TECH_DIR)/tech.tcl VIEW_STAGE=$(HANDOFF_STAGE_$(1))
handoff_folder = $(VIEWS_FROM)/$(1)$(if $(HANDOFF_STAGE_$(1)),/$(HANDOFF_STAGE_$(1)))
model_check_inputs = $(foreach level,$(1),$(VIEWS_FROM)/$(level)/$(if $(HANDOFF_STAGE_$(level)),$(HANDOFF_STAGE_$(level))/final.def,final/final.def) \
    $(foreach check,$(model_checks),$(call handoff_folder,$(level))/views/$(level)_$(call check_tag,$(check)).lib) \
    $(foreach corner,$(call lowercase,$(MODEL_CHECK_CORNERS) $(MODEL_CHECK_SHIFT_CORNERS)),$(call handoff_folder,$(level))/views/$(level)_$(corner).spef))

# model_check_pair LEVEL MODE CORNER FOLDER [SETTINGS]
define model_check_pair
mkdir -p $(4) && rm -f $(foreach file,netlist model check,$(4)/$(file)_$(call model_tag,$(2),$(3)).txt) && \
    for side in netlist model; do \
        $(call model_check_env,$(1),$(2),$(3)) CHECK_DIR=$(4) SIDE=$$side $(5) $(PNR) -exit -no_init flow/model_check.tcl \
            > $(4)/$${side}_$(call model_tag,$(2),$(3)).log 2>&1 || { grep -h '^ERROR' $(4)/$${side}_$(call model_tag,$(2),$(3)).log; exit 1; }; \
    done
endef

model-check: $(call model_check_inputs,$(view_levels))
	@status=0; $(foreach level,$(view_levels),$(foreach check,$(model_checks), \
	    ( $(call model_check_pair,$(level),$(call check_mode,$(check)),$(call check_corner,$(check)),$(call handoff_folder,$(level))/model_check) ) || status=1; \
	    f=$(call handoff_folder,$(level))/model_check/check_$(call check_tag,$(check)).txt; \
	    [ ! -f $$f ] || grep -E 'FAIL|^model check of .*: ' $$f;)) exit $$status

# The partition's FF model is checked as if it were its SS model. In shift mode the top's
# functional model stands in for its shift-mode model, because only the top differs between
# the modes (the reset bypass). The partition's two models differ by under 1 ps. The
# functional model also lacks the scan_in setup arcs, which are false in functional mode, so
# either fault counts beside the reset pins' setup.
model-check-selftest: $(call model_check_inputs,map_lane gondel_map)
	@folder=$(VIEWS_FROM)/map_lane/model_check_selftest; status=0; \
	    if ( $(call model_check_pair,map_lane,func,SS,$$folder,MODEL=$(VIEWS_FROM)/map_lane/views/map_lane_ff.lib) ); then \
	    echo "model check self-test: the FF model passed as the SS model"; exit 1; fi; \
	    grep -A3 '^faults:' $$folder/check_ss.txt; \
	    if grep -q "nom_voltage" $$folder/check_ss.txt && grep -Eq 'arcs differ by more than' $$folder/check_ss.txt; then \
	    echo "model check self-test: the FF model fails as the SS model, as it must"; \
	    else echo "model check self-test: the FF model was not caught"; status=1; fi; \
	    folder=$(VIEWS_FROM)/gondel_map/model_check_selftest; \
	    if ( $(call model_check_pair,gondel_map,shift,SS,$$folder,MODEL=$(call handoff_folder,gondel_map)/views/gondel_map_ss.lib) ); then \
	    echo "model check self-test: the functional model passed as the shift-mode model"; exit 1; fi; \
	    grep -E '^(bare|driven) +reset +setup' $$folder/check_shift_ss.txt; grep -A2 '^faults:' $$folder/check_shift_ss.txt; \
	    if grep -Eq '^(bare|driven) +reset +setup .*FAIL' $$folder/check_shift_ss.txt && \
	        grep -Eq 'arcs differ by more than|the model has no arc where the netlist is timed' $$folder/check_shift_ss.txt; then \
	    echo "model check self-test: the functional model fails as the shift-mode model, as it must"; \
	    else echo "model check self-test: the functional model was not caught"; status=1; fi; \
	    exit $$status
