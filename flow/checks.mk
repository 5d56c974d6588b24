# floorplan and scan check
OPENROAD ?= openroad
CHECK_STAGE ?= dplace
CHECK_DEF = $(BUILD)/$(LEVEL)/$(CHECK_STAGE)/$(LEVEL).def
CHECK_ENV = LEVEL=$(LEVEL) BUILD=$(BUILD) TECH_TCL=$(TECH_DIR)/tech.tcl OPENROAD=$(OPENROAD)

.PHONY: check-floorplan check-floorplan-selftest ci
check-floorplan: $(BUILD)/$(LEVEL)/$(CHECK_STAGE)/$(LEVEL).odb $(TECH_DIR)/tech.tcl
	@mkdir -p $(BUILD)/$(LEVEL)/check
	$(CHECK_ENV) DEF=$(CHECK_DEF) $(OPENROAD) -exit -no_init -no_splash flow/check_floorplan.tcl \
	    > $(BUILD)/$(LEVEL)/check/floorplan.log 2>&1; status=$$?; \
	    grep -v '^\[INFO' $(BUILD)/$(LEVEL)/check/floorplan.log; exit $$status

check-floorplan-selftest: $(BUILD)/$(LEVEL)/$(CHECK_STAGE)/$(LEVEL).odb $(TECH_DIR)/tech.tcl
	$(CHECK_ENV) tclsh flow/check_selftest.tcl $(CHECK_DEF) $(BUILD)/$(LEVEL)/check_selftest

# continuous integration
# Every step runs even after one has failed, so that one report shows all of them. A sign-off
# step passes only on exit 0 with PARTIAL as its verdict, which is the best that --only and
# --early can give, or OPEN, where every miss stands in signoff/pending.
CI_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
CI_REVISION_CHECKS = design,bench
CI_DIR = $(BUILD)/ci
CI_CORES = 12

define ci_step
@start=$$(date +%s); { $(2); } > $(CI_DIR)/$(1).log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && [ -n "$(3)" ]; then \
	        tail -1 $(CI_DIR)/$(1).log | grep -Eq '^SIGNOFF (PARTIAL|OPEN) ' || status=1; fi; \
	    seconds=$$(( $$(date +%s) - start )); \
	    grep -v '^\[INFO' $(CI_DIR)/$(1).log | tail -$(if $(4),$(4),12); \
	    if [ $$status -eq 0 ]; then result=passed; else result=failed; fi; \
	    echo "$(1) $$result $$seconds" >> $(CI_DIR)/steps.txt; \
	    echo "ci: $(1) $$result in $$seconds s"
endef

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR) && : > $(CI_DIR)/steps.txt
	$(call ci_step,bench,signoff run signoff/gondel_map.toml -j $(CI_CORES) --only $(CI_BENCH_CHECKS) --out $(CI_DIR)/bench,signoff)
	$(call ci_step,bench_rev2,$(MAKE) --no-print-directory rev2-sources && signoff run signoff/gondel_map_rev2.toml -j $(CI_CORES) --only $(CI_REVISION_CHECKS) --out $(CI_DIR)/bench_rev2,signoff)
	$(call ci_step,design_grade1100,$(MAKE) --no-print-directory GRADE=1100 rev2-sources && signoff run signoff/gondel_map_1100.toml -j $(CI_CORES) --only design --out $(CI_DIR)/design_grade1100 && signoff run signoff/map_lane_1100.toml -j $(CI_CORES) --only design --out $(CI_DIR)/design_map_lane_1100,signoff)
	$(call ci_step,stitch,$(MAKE) --no-print-directory stitch LEVEL=map_lane)
	$(call ci_step,eq_stitch,$(MAKE) --no-print-directory eq LEVEL=map_lane NETLIST=$(BUILD)/map_lane/stitch/map_lane.v)
	$(call ci_step,early_map_lane,signoff run signoff/map_lane.toml -j $(CI_CORES) --early $(BUILD)/map_lane/stitch/map_lane.def --out $(CI_DIR)/early_map_lane,signoff)
	$(call ci_step,synth_gondel_map,$(MAKE) --no-print-directory synth LEVEL=gondel_map)
	$(call ci_step,early_gondel_map,signoff run signoff/gondel_map.toml -j $(CI_CORES) --early $(BUILD)/gondel_map/synth/synth.v --out $(CI_DIR)/early_gondel_map,signoff)
	$(call ci_step,scan_shift,$(MAKE) --no-print-directory scan-shift scan-shift-selftest LEVEL=map_lane,,10)
	$(call ci_step,reset_x,$(MAKE) --no-print-directory reset-x reset-x-selftest,,10)
	$(call ci_step,legal_placement,$(MAKE) --no-print-directory $(BUILD)/map_lane/dplace/map_lane.odb LEVEL=map_lane)
	$(call ci_step,check_floorplan,$(MAKE) --no-print-directory check-floorplan LEVEL=map_lane,,30)
	$(call ci_step,check_selftest,$(MAKE) --no-print-directory check-floorplan-selftest LEVEL=map_lane,,10)
	@awk '{ if ($$2 == "passed") passed++; else failed++ } END { printf "%d passed, %d failed\n", passed, failed; exit failed > 0 }' \
	    $(CI_DIR)/steps.txt
