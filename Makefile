# Speed grades: 'make GRADE=1100 ...' builds the 1.1 GHz grade (doc/plan.rst, Speed grade
# 1100) in a build folder of its own, from the grade's constraints (constraints/LEVEL_1100.*.sdc)
# and, at the top, from revision 2's sources. Level names inside the folder are the base's.
GRADE ?=
GRADES = 1100
BUILD = $(if $(GRADE),build/grade$(GRADE),build)
TECH_DIR = build/tech
SDC_TAG = $(if $(GRADE),_$(GRADE))
# the stage scripts and checks read constraints/LEVEL$(SDC_TAG).MODE.sdc
export SDC_TAG
LEVELS = map_lane gondel_map
LEVEL ?= map_lane
NETLIST ?= $(BUILD)/$(LEVEL)/synth/synth.v

# rtl sources, from the design descriptions
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_gondel_map_source := $(call json_files,design.json)
RTL_map_lane := $(if $(wildcard designs/map_lane.json),$(call json_files,designs/map_lane.json),\
    $(shell python3 -c 'import json; f = json.load(open("design.json"))["files"]; print(" ".join(f[:f.index("rtl/map_lane.sv") + 1]))'))

# revisions of a level made by a metal-only change, from a patched copy of the sources
# (flow/revision.mk); the top's hand-off views come from its revision 2
# A grade's top is laid out from revision 2's sources and hands off its own layout.
RTL_gondel_map_rev2 := $(addprefix $(BUILD)/gondel_map_rev2/,$(RTL_gondel_map_source))
ifeq ($(GRADE),)
RTL_gondel_map := $(RTL_gondel_map_source)
REVISIONS = gondel_map_rev2
REVISION_TOP_gondel_map_rev2 = gondel_map
HANDOFF_STAGE_gondel_map = rev2
HANDOFF_NOTE_gondel_map = Revision 2 of the top, made by a metal-only change of the routed base layout (eco/README.rst).
else
RTL_gondel_map := $(RTL_gondel_map_rev2)
REVISIONS =
HANDOFF_NOTE_gondel_map = The top of speed grade $(GRADE), laid out from revision 2's sources (doc/plan.rst).
HANDOFF_NOTE_map_lane = The partition of speed grade $(GRADE) (doc/plan.rst).
endif

SDC_SHARED = constraints/asap7.sdc
SDC_map_lane = constraints/map_lane.func.sdc constraints/map_lane.shift.sdc constraints/map_lane.sdc $(SDC_SHARED) \
    $(if $(GRADE),constraints/map_lane$(SDC_TAG).func.sdc constraints/map_lane$(SDC_TAG).shift.sdc constraints/map_lane$(SDC_TAG).sdc)
SDC_gondel_map = constraints/gondel_map.func.sdc constraints/gondel_map.shift.sdc constraints/gondel_map.sdc $(SDC_SHARED) \
    $(if $(GRADE),constraints/gondel_map$(SDC_TAG).func.sdc constraints/gondel_map$(SDC_TAG).shift.sdc constraints/gondel_map$(SDC_TAG).sdc)

# A stamp file changes only when its text does, so a stage also reruns when its list of
# inputs or its settings change.
stamp = $(shell mkdir -p $(dir $(1)) && test "$$(cat $(1) 2>/dev/null)" = "$(2)" || echo "$(2)" > $(1))$(1)

.PHONY: all tech synth eq bench early
all: tech $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/synth.v) $(BUILD)/map_lane/eq/pass

# technology set-up
tech: $(TECH_DIR)/tech.tcl
$(TECH_DIR)/tech.tcl $(TECH_DIR)/tech.mk &: flow/tech_setup.tcl
	@mkdir -p $(TECH_DIR)
	tclsh flow/tech_setup.tcl $(TECH_DIR)

include $(TECH_DIR)/tech.mk
include tools/tools.mk

synth: $(BUILD)/$(LEVEL)/synth/synth.v

eq: $(BUILD)/$(LEVEL)/eq/pass

bench:
	signoff run signoff/gondel_map.toml --only lock,design,bench --out $(BUILD)/signoff_bench

early: $(NETLIST)
	signoff run signoff/$(LEVEL).toml --early $(NETLIST) --out $(BUILD)/$(LEVEL)/early_synth

-include flow/layout.mk
-include flow/backend.mk
-include flow/views.mk
include flow/checks.mk
include flow/targets.mk
-include flow/rc_correlation.mk
-include tests/checks.mk
-include flow/eco_metal.mk
-include flow/revision.mk
-include tests/mutants.mk
