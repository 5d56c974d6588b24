# own checks of the targets that sign-off does not judge
TARGETS_ENV = LEVEL=$(LEVEL) PARTITIONS="$(PARTITIONS_$(LEVEL))" BUILD=$(BUILD) TECH_TCL=$(TECH_DIR)/tech.tcl
SIGNOFF_REPORTS = $(BUILD)/signoff/map_lane/report.json $(BUILD)/signoff/gondel_map/report.json
PARTITION_COPIES = 4

.PHONY: check-targets check-targets-selftest stage-margins stage-margins-selftest ir-sum ir-sum-selftest

check-targets: $(BUILD)/$(LEVEL)/eco/$(LEVEL).odb
	@mkdir -p $(BUILD)/$(LEVEL)/targets
	$(TARGETS_ENV) $(PNR) -exit -no_init flow/check_targets.tcl > $(BUILD)/$(LEVEL)/targets/targets.log 2>&1; \
	    status=$$?; grep -E '(PASS|FAIL)$$|^    |^targets of|^ERROR' $(BUILD)/$(LEVEL)/targets/targets.log; exit $$status

# a third of the cells on SLVT, weak clock buffers and, at the top, a partition moved
check-targets-selftest: $(BUILD)/$(LEVEL)/eco/$(LEVEL).odb
	@mkdir -p $(BUILD)/$(LEVEL)/targets_bad
	$(TARGETS_ENV) $(PNR) -exit -no_init flow/check_targets_bad.tcl > $(BUILD)/$(LEVEL)/targets_bad/make.log 2>&1
	$(TARGETS_ENV) CHECK_STAGE=targets_bad CHECK_DIR=$(BUILD)/$(LEVEL)/targets_bad \
	    $(PNR) -exit -no_init flow/check_targets.tcl > $(BUILD)/$(LEVEL)/targets_bad/targets.log 2>&1; \
	    status=$$?; grep -E 'FAIL$$' $(BUILD)/$(LEVEL)/targets_bad/targets.log; \
	    grep -q '^slvt_share .*FAIL$$' $(BUILD)/$(LEVEL)/targets_bad/targets.log && \
	    grep -Eq '^(insertion|skew)_.*FAIL$$' $(BUILD)/$(LEVEL)/targets_bad/targets.log && \
	    { [ -z "$(PARTITIONS_$(LEVEL))" ] || grep -q '^channels .*FAIL$$' $(BUILD)/$(LEVEL)/targets_bad/targets.log; } && \
	    [ $$status -ne 0 ] && echo "targets self-test: the bad database fails as it must" || \
	    { echo "targets self-test: the bad database was not caught"; exit 1; }

stage-margins:
	python3 flow/stage_margins.py $(LEVEL) --reports $(BUILD)/$(LEVEL)/reports

# the routed slacks 60 ps below their real value
stage-margins-selftest:
	@rm -rf $(BUILD)/$(LEVEL)/stage_margins_selftest && mkdir -p $(BUILD)/$(LEVEL)/stage_margins_selftest
	cp $(BUILD)/$(LEVEL)/reports/*_setup.rpt $(BUILD)/$(LEVEL)/stage_margins_selftest/
	for stage in route eco; do \
	    file=$(BUILD)/$(LEVEL)/stage_margins_selftest/$${stage}_setup.rpt; \
	    [ ! -f $$file ] || awk '/slack \((MET|VIOLATED)\)/ { sub(/-?[0-9]+\.[0-9]+/, sprintf("%.1f", $$1 - 60)) } { print }' \
	        $$file > $$file.bad && mv $$file.bad $$file; done
	python3 flow/stage_margins.py $(LEVEL) --reports $(BUILD)/$(LEVEL)/stage_margins_selftest \
	    > $(BUILD)/$(LEVEL)/stage_margins_selftest/table.txt; status=$$?; \
	    cat $(BUILD)/$(LEVEL)/stage_margins_selftest/table.txt; \
	    if [ $$status -ne 0 ] && grep -Eq '^\S+ .*  FAIL$$' $(BUILD)/$(LEVEL)/stage_margins_selftest/table.txt; then \
	    echo "stage margins self-test: the shifted slacks fail as they must"; \
	    else echo "stage margins self-test: the shifted slacks were not caught"; exit 1; fi

ir-sum:
	python3 flow/ir_sum.py --copies $(PARTITION_COPIES) $(SIGNOFF_REPORTS)

# each level's VDD drop raised to 1.6%, then a top that counts its partitions at nothing
ir-sum-selftest:
	@mkdir -p $(BUILD)/ir_sum_selftest
	for level in map_lane gondel_map; do \
	    python3 -c 'import json, re, sys; report = json.load(open(sys.argv[1])); \
	        items = report["checks"]["ir"]["items"]; \
	        [item.update(text=re.sub(r"^[0-9.]+ %", "1.6 %", item["text"])) for item in items if item["name"] == "drop/VDD"]; \
	        json.dump(report, open(sys.argv[2], "w"))' \
	        $(BUILD)/signoff/$$level/report.json $(BUILD)/ir_sum_selftest/$$level.json || exit 1; done
	python3 flow/ir_sum.py --copies $(PARTITION_COPIES) $(BUILD)/ir_sum_selftest/map_lane.json $(BUILD)/ir_sum_selftest/gondel_map.json \
	    > $(BUILD)/ir_sum_selftest/sum.txt; status=$$?; cat $(BUILD)/ir_sum_selftest/sum.txt; \
	    if [ $$status -ne 0 ] && grep -q '^VDD .*FAIL$$' $(BUILD)/ir_sum_selftest/sum.txt; then \
	    echo "ir sum self-test: the raised drop fails as it must"; \
	    else echo "ir sum self-test: the raised drop was not caught"; exit 1; fi
	python3 -c 'import json, sys; block = json.load(open(sys.argv[1])); top = json.load(open(sys.argv[2])); \
	    top["figures"]["macro_power_mw"] -= int(sys.argv[4]) * block["figures"]["power_mw"]; \
	    json.dump(top, open(sys.argv[3], "w"))' \
	    $(BUILD)/signoff/map_lane/report.json $(BUILD)/signoff/gondel_map/report.json \
	    $(BUILD)/ir_sum_selftest/gondel_map_unpowered.json $(PARTITION_COPIES) || exit 1
	python3 flow/ir_sum.py --copies $(PARTITION_COPIES) $(BUILD)/signoff/map_lane/report.json \
	    $(BUILD)/ir_sum_selftest/gondel_map_unpowered.json > $(BUILD)/ir_sum_selftest/unpowered.txt; status=$$?; \
	    cat $(BUILD)/ir_sum_selftest/unpowered.txt; \
	    if [ $$status -ne 0 ] && grep -q '^power .*FAIL$$' $(BUILD)/ir_sum_selftest/unpowered.txt; then \
	    echo "ir sum self-test: the top without partition power fails as it must"; \
	    else echo "ir sum self-test: the top without partition power was not caught"; exit 1; fi

# flat timing across the hierarchy, one corner a session
# The inputs are built only where they are missing, so that an edit to a stage script does not
# set off a run of the back end.
FLAT_CORNERS = SS FF
FLAT_DIR = $(BUILD)/gondel_map/flat
FLAT_SELFTEST_DIR = $(BUILD)/gondel_map/flat_selftest
FLAT_INPUTS = $(BUILD)/gondel_map/final/final.def $(BUILD)/map_lane/final/final.def \
    $(foreach corner,$(FLAT_CORNERS),$(BUILD)/gondel_map/views/gondel_map_$(call lowercase,$(corner)).lib \
    $(BUILD)/map_lane/views/map_lane_$(call lowercase,$(corner)).lib)
FLAT_TIMER = sta -no_init -no_splash -exit
.PHONY: flat-timing flat-timing-selftest

# flat_run CORNER DIR SETTINGS
define flat_run
CORNER=$(1) BUILD=$(BUILD) TECH_TCL=$(TECH_DIR)/tech.tcl FLAT_DIR=$(2) $(3) $(FLAT_TIMER) flow/flat_timing.tcl \
    > $(2)/flat_$(1).log 2>&1
endef

# The top's revision made in metal alone, where it has one, is timed as well, from its own
# netlist and parasitics, into a folder of its own.
FLAT_STAGES = base $(HANDOFF_STAGE_gondel_map)
flat_stage_dir = $(if $(filter base,$(1)),$(FLAT_DIR),$(BUILD)/gondel_map/$(1)/flat)
FLAT_STAGE_INPUTS = $(foreach stage,$(HANDOFF_STAGE_gondel_map),$(BUILD)/gondel_map/$(stage)/final.def \
    $(foreach corner,$(FLAT_CORNERS),$(BUILD)/gondel_map/$(stage)/views/gondel_map_$(call lowercase,$(corner)).lib))

flat-timing: $(filter-out $(wildcard $(FLAT_INPUTS) $(FLAT_STAGE_INPUTS)),$(FLAT_INPUTS) $(FLAT_STAGE_INPUTS))
	@status=0; $(foreach stage,$(FLAT_STAGES), mkdir -p $(call flat_stage_dir,$(stage)); \
	    for corner in $(FLAT_CORNERS); do \
	    $(call flat_run,$$corner,$(call flat_stage_dir,$(stage)),$(if $(filter base,$(stage)),,FLAT_STAGE=$(stage))) || status=1; \
	    echo "== $(stage) $$corner"; \
	    grep -E '^(flat timing|netlists|annotation|boundary nets|clk mean|host input|DAC output|axi_clk to|clk to axi_clk|into the|out of the|all setup|all hold|ERROR)' \
	        $(call flat_stage_dir,$(stage))/flat_$$corner.log; done;) exit $$status

# Two bad inputs: the partition's parasitics given for the top, which must be refused, and the
# partition's parasitics without the net of host_data[5], which leaves that boundary net of
# every copy partly annotated.
flat-timing-selftest: $(filter-out $(wildcard $(FLAT_INPUTS)),$(FLAT_INPUTS))
	@rm -rf $(FLAT_SELFTEST_DIR) && mkdir -p $(FLAT_SELFTEST_DIR)/wrong_level $(FLAT_SELFTEST_DIR)/open_net
	@if $(call flat_run,SS,$(FLAT_SELFTEST_DIR)/wrong_level,TOP_SPEF=$(BUILD)/map_lane/views/map_lane_ss.spef); then \
	    echo "flat timing self-test: the partition's parasitics were taken for the top"; exit 1; fi
	@grep -h '^ERROR' $(FLAT_SELFTEST_DIR)/wrong_level/flat_SS.log
	@grep -q '^ERROR: .* describes .map_lane., not gondel_map' $(FLAT_SELFTEST_DIR)/wrong_level/flat_SS.log || \
	    { echo "flat timing self-test: the wrong level failed for another reason"; exit 1; }
	awk '/^\*D_NET/ { block = $$0 "\n"; keep = 1; inside = 1; next } \
	    inside { block = block $$0 "\n"; if ($$1 == "*P" && $$2 == "host_data[5]") keep = 0; \
	        if ($$1 == "*END") { if (keep) printf "%s", block; inside = 0 }; next } { print }' \
	    $(BUILD)/map_lane/views/map_lane_ss.spef > $(FLAT_SELFTEST_DIR)/open_net/map_lane_ss.spef
	@if $(call flat_run,SS,$(FLAT_SELFTEST_DIR)/open_net,PARTITION_SPEF=$(FLAT_SELFTEST_DIR)/open_net/map_lane_ss.spef); then \
	    echo "flat timing self-test: the open boundary net was not caught"; exit 1; fi
	@grep -h -A4 '^ERROR' $(FLAT_SELFTEST_DIR)/open_net/flat_SS.log
	@grep -Eq '^ERROR: .*(without full parasitics|not stitched)' $(FLAT_SELFTEST_DIR)/open_net/flat_SS.log || \
	    { echo "flat timing self-test: the open boundary net failed for another reason"; exit 1; }
	@echo "flat timing self-test: both bad inputs fail as they must"

# whole sign-off
# Every level is rebuilt as far as its inputs changed, to GDS with the ECO stage, and signed
# off at its own level before the top, and the top's revision 2 after the base top. The base
# and each speed grade (make GRADE=... signoff-levels, in its own build folder) run side by
# side, each sign-off run on SIGNOFF_CORES cores. The project's own checks and their
# self-tests follow, for the base and for each grade.
# Each step runs even after one has failed, and the summary lists all of them.
SIGNOFF_CORES = 7
SIGNOFF_FLAGS ?=
OWN_DIR = $(BUILD)/own_checks
STEP_TAG = $(if $(GRADE),grade$(GRADE)_)
.PHONY: signoff signoff-levels signoff-base signoff-grades own-checks own-summary

define own_step
start=$$(date +%s); { $(2); } > $(OWN_DIR)/$(1).log 2>&1; status=$$?; \
    grep -v '^\[INFO' $(OWN_DIR)/$(1).log | tail -25; \
    if [ $$status -eq 0 ]; then result=passed; else result=failed; fi; \
    echo "$(STEP_TAG)$(1) $$result $$(( $$(date +%s) - start ))" >> $(OWN_DIR)/steps.txt; echo "own: $(STEP_TAG)$(1) $$result"
endef

signoff:
	@$(MAKE) --no-print-directory -k -j 2 signoff-base signoff-grades; $(MAKE) --no-print-directory own-summary

signoff-base:
	@rm -rf $(OWN_DIR) && mkdir -p $(OWN_DIR) && : > $(OWN_DIR)/steps.txt
	@$(MAKE) --no-print-directory signoff-levels
	@$(MAKE) --no-print-directory own-checks OWN_KEEP=1

signoff-grades:
	@for grade in $(GRADES); do \
	    $(MAKE) --no-print-directory GRADE=$$grade signoff-levels-fresh; \
	    $(MAKE) --no-print-directory GRADE=$$grade own-checks OWN_KEEP=1; done

signoff-levels-fresh:
	@rm -rf $(OWN_DIR) && mkdir -p $(OWN_DIR) && : > $(OWN_DIR)/steps.txt
	@$(MAKE) --no-print-directory signoff-levels

# the levels of the base, or of the grade in GRADE, each built and then signed off
signoff-levels:
	@$(call own_step,build_map_lane,$(MAKE) --no-print-directory $(if $(GRADE),rev2-sources) final views LEVEL=map_lane)
	@$(call own_step,signoff_map_lane,signoff run signoff/map_lane$(SDC_TAG).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/map_lane)
	@$(call own_step,build_gondel_map,$(MAKE) --no-print-directory final views LEVEL=gondel_map)
	@$(call own_step,signoff_gondel_map,signoff run signoff/gondel_map$(SDC_TAG).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/gondel_map)
	$(if $(REVISIONS),@$(call own_step,build_gondel_map_rev2,$(MAKE) --no-print-directory rev2))
	$(if $(REVISIONS),@$(call own_step,signoff_gondel_map_rev2,signoff run signoff/gondel_map_rev2.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/gondel_map_rev2))

# every step of the base and of each grade
own-summary:
	@cat $(OWN_DIR)/steps.txt $(foreach grade,$(GRADES),build/grade$(grade)/own_checks/steps.txt) | \
	    awk '{ if ($$2 == "passed") passed++; else { failed++; names = names " " $$1 } } \
	    END { printf "%d passed, %d failed%s\n", passed, failed, failed ? ":" names : ""; exit failed > 0 }'

# Each self-test is a step of its own, so that it runs even where its check has failed.
own-checks:
	@[ -n "$(OWN_KEEP)" ] || { rm -rf $(OWN_DIR) && mkdir -p $(OWN_DIR) && : > $(OWN_DIR)/steps.txt; }
	@$(call own_step,scan_shift_map_lane,$(MAKE) --no-print-directory scan-shift LEVEL=map_lane SCAN_STAGE=eco)
	@$(call own_step,scan_shift_map_lane_selftest,$(MAKE) --no-print-directory scan-shift-selftest LEVEL=map_lane SCAN_STAGE=eco)
	@$(call own_step,scan_shift_gondel_map,$(MAKE) --no-print-directory scan-shift LEVEL=gondel_map SCAN_STAGE=eco SCAN_PARTITION_STAGE=eco)
	@$(call own_step,scan_shift_gondel_map_selftest,$(MAKE) --no-print-directory scan-shift-selftest LEVEL=gondel_map SCAN_STAGE=eco SCAN_PARTITION_STAGE=eco)
	@$(call own_step,reset_x,$(MAKE) --no-print-directory reset-x)
	@$(call own_step,reset_x_selftest,$(MAKE) --no-print-directory reset-x-selftest)
	@$(call own_step,flat_timing,$(MAKE) --no-print-directory flat-timing)
	@$(call own_step,flat_timing_selftest,$(MAKE) --no-print-directory flat-timing-selftest)
	@$(call own_step,targets_map_lane,$(MAKE) --no-print-directory check-targets LEVEL=map_lane)
	@$(call own_step,targets_map_lane_selftest,$(MAKE) --no-print-directory check-targets-selftest LEVEL=map_lane)
	@$(call own_step,targets_gondel_map,$(MAKE) --no-print-directory check-targets LEVEL=gondel_map)
	@$(call own_step,targets_gondel_map_selftest,$(MAKE) --no-print-directory check-targets-selftest LEVEL=gondel_map)
	@$(call own_step,stage_margins_map_lane,$(MAKE) --no-print-directory stage-margins LEVEL=map_lane)
	@$(call own_step,stage_margins_map_lane_selftest,$(MAKE) --no-print-directory stage-margins-selftest LEVEL=map_lane)
	@$(call own_step,stage_margins_gondel_map,$(MAKE) --no-print-directory stage-margins LEVEL=gondel_map)
	@$(call own_step,stage_margins_gondel_map_selftest,$(MAKE) --no-print-directory stage-margins-selftest LEVEL=gondel_map)
	@$(call own_step,rc_correlation,$(MAKE) --no-print-directory rc-correlation LEVEL=map_lane)
	@$(call own_step,rc_correlation_selftest,$(MAKE) --no-print-directory rc-correlation-selftest LEVEL=map_lane)
	@$(call own_step,ir_sum,$(MAKE) --no-print-directory ir-sum)
	@$(call own_step,ir_sum_selftest,$(MAKE) --no-print-directory ir-sum-selftest)
	@$(call own_step,model_check,$(MAKE) --no-print-directory model-check)
	@$(call own_step,model_check_selftest,$(MAKE) --no-print-directory model-check-selftest)
	@$(call own_step,floorplan_map_lane,$(MAKE) --no-print-directory check-floorplan LEVEL=map_lane CHECK_STAGE=eco)
	@$(call own_step,mutants_standin_map_lane,$(MAKE) --no-print-directory mutants-standin)
	$(if $(GRADE),,@$(call own_step,mutants_standin_map_lane_selftest,$(MAKE) --no-print-directory mutants-standin-selftest))
	@$(call own_step,floorplan_map_lane_selftest,$(MAKE) --no-print-directory check-floorplan-selftest LEVEL=map_lane CHECK_STAGE=eco)
	@$(call own_step,power_breakdown_map_lane,$(MAKE) --no-print-directory power-breakdown LEVEL=map_lane)
	@$(call own_step,power_breakdown_gondel_map,$(MAKE) --no-print-directory power-breakdown LEVEL=gondel_map)
	$(if $(GRADE),,@$(call own_step,power_breakdown_selftest,$(MAKE) --no-print-directory power-breakdown-selftest LEVEL=map_lane))
	@awk '{ if ($$2 == "passed") passed++; else { failed++; names = names " " $$1 } } \
	    END { printf "%d passed, %d failed%s\n", passed, failed, failed ? ":" names : ""; exit failed > 0 }' $(OWN_DIR)/steps.txt

# power by group and by unit
# The breakdown reads the layout, parasitics and activity of the sign-off power check's own run
# of the level (POWER_FROM), and its groups must add up to the check's logic power within 3%.
POWER_FROM ?= $(BUILD)/signoff/$(LEVEL)
POWER_DIR = $(BUILD)/$(LEVEL)/power
POWER_CLOCKS_map_lane = clk
POWER_CLOCKS_gondel_map = clk axi_clk mon_clk
power_session = SIGNOFF_DIR=$(POWER_FROM) CLOCK_PORTS="$(POWER_CLOCKS_$(LEVEL))" BUILD=$(BUILD) TECH_TCL=$(TECH_DIR)/tech.tcl \
    CORNER=$(1) OUT=$(POWER_DIR)/$(1) openroad -exit -no_init -no_splash -threads 1 flow/power_breakdown.tcl > $(POWER_DIR)/$(1).log 2>&1 || \
    { grep -E '^(ERROR|Error)' $(POWER_DIR)/$(1).log || tail -5 $(POWER_DIR)/$(1).log; exit 1; }
power_summary = python3 flow/power_breakdown.py --tables $(POWER_DIR)/TT --ss $(POWER_DIR)/SS --report $(1) \
    --netlist $(POWER_FROM)/layout/final.v --title "$(LEVEL)$(SDC_TAG), power by group and unit ($(POWER_FROM))"
.PHONY: power-breakdown power-breakdown-selftest
power-breakdown:
	@rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	@$(call power_session,TT)
	@$(call power_session,SS)
	@$(call power_summary,$(POWER_FROM)/report.json) | tee $(POWER_DIR)/breakdown.txt

# A check's figure 10% above the groups' sum must fail.
power-breakdown-selftest:
	@test -f $(POWER_DIR)/TT.instances.tsv || { echo "power breakdown self-test: run make power-breakdown first"; exit 1; }
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); figures = report["figures"]; \
	    figures["power_mw"] += 0.1 * (figures["power_mw"] - figures["macro_power_mw"]); json.dump(report, open(sys.argv[2], "w"))' \
	    $(POWER_FROM)/report.json $(POWER_DIR)/selftest_report.json
	@if $(call power_summary,$(POWER_DIR)/selftest_report.json) > $(POWER_DIR)/selftest.txt; then \
	    echo "power breakdown self-test: a check's figure 10% off was not caught"; exit 1; fi
	@grep 'ERROR' $(POWER_DIR)/selftest.txt
	@grep -q 'more than 3% from the check' $(POWER_DIR)/selftest.txt || \
	    { echo "power breakdown self-test: the bad figure failed for another reason"; exit 1; }
	@echo "power breakdown self-test: the bad figure fails as it must"
