.PHONY: mutants-standin mutants-standin-selftest

# partition mutants, built without the simulator's dataflow pass
# The draw is read from the sign-off command's own output folder, whose mutant check stops at
# its failed baseline (runs/mutants-01.rst). The row map_lane:mutants in signoff/pending stays.
MUTANTS_DRAW ?= $(BUILD)/signoff/map_lane
MUTANTS_DIR = $(BUILD)/checks/mutants_standin
MUTANTS_JOBS = 4
# the partition's extra benches are built with the mutated partition and run with the top's bench;
# a grade's partition (make GRADE=...) is judged with its own design description and configuration,
# whose top bench carries revision 2's patch
MUTANTS_CONFIG = signoff/map_lane$(SDC_TAG).toml
MUTANTS_DESIGN = designs/map_lane$(SDC_TAG).json
MUTANTS = python3 tests/mutants/standin.py --draw $(MUTANTS_DRAW) --jobs $(MUTANTS_JOBS) --config $(MUTANTS_CONFIG) --design $(MUTANTS_DESIGN)

mutants-standin:
	$(MUTANTS) --out $(MUTANTS_DIR)

# Each bad input must fail with the message named. The stub bench stands in for the built one,
# so that no case needs a build of its own.
# mutants_bad NAME VERDICT DRAW MESSAGE
define mutants_bad
rm -rf $(MUTANTS_DIR)/selftest/$(1) && mkdir -p $(MUTANTS_DIR)/selftest/$(1)/draw/mutants; \
    if STUB_VERDICT=$(2) python3 tests/mutants/standin.py --draw $(3) --jobs $(MUTANTS_JOBS) --config $(MUTANTS_CONFIG) --out $(MUTANTS_DIR)/selftest/$(1) \
        --bench tests/mutants/stub_bench.sh > $(MUTANTS_DIR)/selftest/$(1).log 2>&1; then \
        echo "mutants-standin-selftest: FAILED, the check passed on $(1)"; exit 1; fi; \
    grep 'mutants-standin: ERROR' $(MUTANTS_DIR)/selftest/$(1).log; \
    grep -Eq 'mutants-standin: ERROR: .*$(4)' $(MUTANTS_DIR)/selftest/$(1).log || \
        { echo "mutants-standin-selftest: FAILED, $(1) failed for another reason"; exit 1; }
endef

mutants-standin-selftest:
	@$(call mutants_bad,no_draw,pass,$(MUTANTS_DIR)/selftest/no_draw/draw,cannot read .*/mutated.v)
	@$(call mutants_bad,catches_nothing,pass,$(MUTANTS_DRAW),0 of 30 caught. missed the bar of 26)
	@$(call mutants_bad,baseline_fails,fail,$(MUTANTS_DRAW),run test=.* does not pass \(fail\))
	@$(call mutants_bad,crash,crash,$(MUTANTS_DRAW),does not pass \(crash\))
	@export STUB_FAIL_RUN=+seed=2; $(call mutants_bad,extra_baseline_fails,pass,$(MUTANTS_DRAW),run map_lane_tb:seed=2 does not pass \(fail\))
	@echo "mutants-standin-selftest: every bad input fails as it must"
