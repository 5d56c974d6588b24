include tools/sim.mk

CHECKS_DIR = $(BUILD)/checks
MODEL_FILES = tests/models/ICGx1_ASAP7_75t_L.v tests/models/fakeram.v

.PHONY: reset-x reset-x-selftest scan-shift scan-shift-selftest

# four-state reset run
# Every register of gondel_map starts unknown. One run resets with every lane disabled, the
# other resets the core a second time with every lane enabled and in traffic.
RESET_X_DIR = $(CHECKS_DIR)/reset_x
RESET_X_SEED ?= 1
RESET_X_VARIANTS = disabled closed enabled
RESET_X_TB = tests/reset_x/reset_x_tb.sv

# reset_x_run DIR RTL_FILES VARIANT, exits 1 unless the run passed
define reset_x_run
mkdir -p $(1) && printf '%s\n' $(MODEL_FILES) $(2) $(RESET_X_TB) > $(1)/files.f; \
    $(call sim_rtl,$(1)/files.f,reset_x_tb,$(RESET_X_SEED),+variant=$(3)) > $(1)/$(3).log 2>&1; status=$$?; \
    grep 'reset_x:' $(1)/$(3).log | awk 'NR <= 8 || / variant .* (passed|failed)/'; \
    test $$status -eq 0 && grep -q '^reset_x: variant $(3) passed' $(1)/$(3).log
endef

RESET_X_RUNS = $(addprefix reset-x-,$(RESET_X_VARIANTS))
.PHONY: $(RESET_X_RUNS)

reset-x: $(RESET_X_RUNS)
	@echo "reset-x: passed ($(RESET_X_VARIANTS))"

$(RESET_X_RUNS): reset-x-%: $(RTL_gondel_map) $(RESET_X_TB) $(MODEL_FILES)
	@$(call reset_x_run,$(RESET_X_DIR),$(RTL_gondel_map),$*) || { echo "reset-x: variant $* FAILED, see $(RESET_X_DIR)/$*.log"; exit 1; }

# Each bad input is a copy of the RTL with one fault, and its run must fail with the message
# named. The stripe gate enable without its reset term is the fault of the design review's
# first finding, which only the closed variant can show.
# reset_x_bad NAME FILE SED_SCRIPT VARIANT MESSAGE
define reset_x_bad
rm -rf $(RESET_X_DIR)/$(1) && mkdir -p $(RESET_X_DIR)/$(1)/rtl && cp $(RTL_gondel_map) $(RESET_X_DIR)/$(1)/rtl/ && \
    sed -i "$(3)" $(RESET_X_DIR)/$(1)/rtl/$(2) && \
    test $$(diff rtl/$(2) $(RESET_X_DIR)/$(1)/rtl/$(2) | grep -c '^<') -eq 1 \
    || { echo "reset-x-selftest: $(1) did not apply"; exit 1; }; \
    if $(call reset_x_run,$(RESET_X_DIR)/$(1),$(addprefix $(RESET_X_DIR)/$(1)/rtl/,$(notdir $(RTL_gondel_map))),$(4)); then \
        echo "reset-x-selftest: FAILED, the check passed on $(1)"; exit 1; fi; \
    grep -q '$(5)' $(RESET_X_DIR)/$(1)/$(4).log || { echo "reset-x-selftest: FAILED, $(1) gave no '$(5)'"; exit 1; }; \
    echo "reset-x-selftest: $(1) fails as it must"
endef

reset-x-selftest: $(RTL_gondel_map) $(RESET_X_TB) $(MODEL_FILES)
	@$(call reset_x_bad,bvalid_reset,axi_regs.sv,/^      s_axi_bvalid <= 1'b0;$$/d,disabled,s_axi_bvalid unknown)
	@$(call reset_x_bad,stripe_reset,lane_input.sv,s/stripe_enable = reset_q || /stripe_enable = /,closed,dac_code of lane 0 has [0-9]* unknown bits)
	@echo "reset-x-selftest: passed"

# scan shift simulation
# The level's netlist is taken at SCAN_STAGE. The top's partitions come from the stage whose
# abstract the top places.
SCAN_STAGE ?= stitch
SCAN_PARTITION_STAGE ?= dplace
SCAN_SEED ?= 1
SCAN_DIR = $(CHECKS_DIR)/scan_shift/$(LEVEL)
SCAN_NETLIST ?= $(BUILD)/$(LEVEL)/$(SCAN_STAGE)/$(LEVEL).v
SCAN_PARTITIONS_gondel_map = $(BUILD)/map_lane/$(SCAN_PARTITION_STAGE)/map_lane.v
SCAN_NETLISTS = $(SCAN_NETLIST) $(SCAN_PARTITIONS_$(LEVEL))
SCAN_CLOCKS = clk axi_clk mon_clk
SCAN_RESETS = rst_n axi_rst_n mon_rst_n
SCAN_MODELLED = ICGx1_ASAP7_75t_L fakeram7_256x32 fakeram_256x64
SCAN_TB = tests/scan_shift/scan_shift_tb.sv
SCAN_SCRIPTS = tests/scan_shift/chains.py tests/models/liberty_models.py

# stage netlists are written beside the stage database
SCAN_STAGE_NETLISTS = $(filter $(BUILD)/$(LEVEL)/$(SCAN_STAGE)/$(LEVEL).v $(BUILD)/map_lane/$(SCAN_PARTITION_STAGE)/map_lane.v,$(SCAN_NETLISTS))
ifneq ($(SCAN_STAGE_NETLISTS),)
$(SCAN_STAGE_NETLISTS): %.v: %.odb
	@test -f $@ || { echo "scan-shift: no netlist beside $<"; exit 1; }
endif

# cell models and chains
$(SCAN_DIR)/chains.svh: $(SCAN_NETLISTS) $(SCAN_SCRIPTS) $(call stamp,$(SCAN_DIR)/inputs.txt,$(SCAN_NETLISTS))
	@rm -f $(SCAN_DIR)/cells.* $(SCAN_DIR)/chains.* $(SCAN_DIR)/dut.svh
	python3 tests/models/liberty_models.py --liberty $(LIB_FILES_TT) --netlist $(SCAN_NETLISTS) \
	    --modelled $(SCAN_MODELLED) --verilog $(SCAN_DIR)/cells.v --pins $(SCAN_DIR)/cells.json
	python3 tests/scan_shift/chains.py trace --netlist $(SCAN_NETLISTS) --top $(LEVEL) --cells $(SCAN_DIR)/cells.json \
	    --clocks $(SCAN_CLOCKS) --inactive-high $(SCAN_RESETS) --out $(SCAN_DIR)

# scan_shift_run DIR NETLISTS, exits 1 unless every chain passed
define scan_shift_run
mkdir -p $(1) && printf '%s\n' $(SCAN_DIR)/cells.v $(MODEL_FILES) $(2) $(SCAN_TB) > $(1)/files.f; \
    $(call sim_netlist,$(1)/files.f,scan_shift_tb,$(SCAN_SEED),$(SCAN_DIR)) > $(1)/shift.log 2>&1; status=$$?; \
    grep 'scan_shift:' $(1)/shift.log | tail -50; \
    test $$status -eq 0 && grep -q '^scan_shift: all' $(1)/shift.log
endef

scan-shift: $(SCAN_DIR)/chains.svh $(SCAN_TB) $(MODEL_FILES)
	@$(call scan_shift_run,$(SCAN_DIR),$(SCAN_NETLISTS)) || { echo "scan-shift: FAILED, see $(SCAN_DIR)/shift.log"; exit 1; }
	@echo "scan-shift: passed ($(LEVEL), $(SCAN_NETLIST))"

# The bad input is a copy of the level's netlist in which one scan input skips a flop. The
# tracer must refuse it, and the simulation must fail it against the chains of the intact
# netlist.
SCAN_BAD = $(SCAN_DIR)/bad

scan-shift-selftest: $(SCAN_DIR)/chains.svh $(SCAN_TB) $(MODEL_FILES)
	@rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)/trace
	python3 tests/scan_shift/chains.py break --netlist $(SCAN_NETLISTS) --chains $(SCAN_DIR)/chains.json \
	    --out $(SCAN_BAD)/$(notdir $(SCAN_NETLIST))
	@if python3 tests/scan_shift/chains.py trace --netlist $(SCAN_BAD)/$(notdir $(SCAN_NETLIST)) $(SCAN_PARTITIONS_$(LEVEL)) \
	    --top $(LEVEL) --cells $(SCAN_DIR)/cells.json --out $(SCAN_BAD)/trace; then \
	    echo "scan-shift-selftest: FAILED, the tracer took the broken chain"; exit 1; fi
	@if $(call scan_shift_run,$(SCAN_BAD),$(SCAN_BAD)/$(notdir $(SCAN_NETLIST)) $(SCAN_PARTITIONS_$(LEVEL))); then \
	    echo "scan-shift-selftest: FAILED, the simulation passed the broken chain"; exit 1; fi
	@grep -q 'scan_shift: chain [0-9]* failed' $(SCAN_BAD)/shift.log \
	    || { echo "scan-shift-selftest: FAILED, the simulation named no failing chain"; exit 1; }
	@echo "scan-shift-selftest: passed, the broken chain fails both the tracer and the simulation"
