# correlation of the placement estimate with the routed extraction
LEVEL ?= map_lane
RC_ODB = $(BUILD)/$(LEVEL)/eco/$(LEVEL).odb
RC_DIR = $(BUILD)/$(LEVEL)/rc_correlation
RC_SELFTEST_DIR = $(BUILD)/$(LEVEL)/rc_correlation_selftest
RC_ENV = LEVEL=$(LEVEL) PARTITIONS="$(PARTITIONS_$(LEVEL))" BUILD=$(BUILD) TECH_TCL=$(TECH_DIR)/tech.tcl ESTIMATE_HOOK=$(ESTIMATE_HOOK)

# The layout is built only where the database is missing, so that an edit to a stage script
# does not set off a run of the back end.
RC_LAYOUT = $(if $(wildcard $(RC_ODB)),,$(RC_ODB))

# rc_check DIR SPEF
define rc_check
$(RC_ENV) RC_DIR=$(1) RC_SPEF=$(2) $(PNR) -exit -no_init flow/rc_correlation.tcl > $(1)/rc_correlation.log 2>&1
endef

.PHONY: rc-correlation rc-correlation-selftest

rc-correlation: $(RC_LAYOUT) $(TECH_DIR)/tech.tcl
	@mkdir -p $(RC_DIR)
	@$(call rc_check,$(RC_DIR),$(RC_ODB:.odb=.spef)); status=$$?; \
	    grep -h '^ERROR' $(RC_DIR)/rc_correlation.log; \
	    test ! -f $(RC_DIR)/rc_correlation.txt || cat $(RC_DIR)/rc_correlation.txt; exit $$status

# Two bad copies of the extraction: every capacitance raised by half and every resistance made
# four times as large, which must fail the capacitance and register path bars, and the first net
# taken out, which must stop the check.
rc-correlation-selftest: $(RC_LAYOUT) $(TECH_DIR)/tech.tcl
	@rm -rf $(RC_SELFTEST_DIR) && mkdir -p $(RC_SELFTEST_DIR)/scaled $(RC_SELFTEST_DIR)/dropped
	awk '/^\*D_NET/ { $$3 *= 1.5 } /^\*(CONN|RES|END)/ { cap = 0 } /^\*(CONN|CAP|END)/ { res = 0 } \
	    cap && NF >= 3 { $$NF *= 1.5 } res && NF >= 3 { $$NF *= 4 } /^\*CAP/ { cap = 1 } /^\*RES/ { res = 1 } { print }' \
	    $(RC_ODB:.odb=.spef) > $(RC_SELFTEST_DIR)/scaled/$(LEVEL).spef
	awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
	    $(RC_ODB:.odb=.spef) > $(RC_SELFTEST_DIR)/dropped/$(LEVEL).spef
	@$(call rc_check,$(RC_SELFTEST_DIR)/scaled,$(RC_SELFTEST_DIR)/scaled/$(LEVEL).spef); status=$$?; \
	    grep -E '(PASS|FAIL)$$|failed$$' $(RC_SELFTEST_DIR)/scaled/rc_correlation.txt; \
	    if [ $$status -ne 0 ] && grep -q '^signal_wire_cap .*FAIL$$' $(RC_SELFTEST_DIR)/scaled/rc_correlation.txt && \
	        grep -q '^register_paths .*FAIL$$' $(RC_SELFTEST_DIR)/scaled/rc_correlation.txt; then \
	    echo "rc correlation self-test: the scaled extraction fails as it must"; \
	    else echo "rc correlation self-test: the scaled extraction was not caught"; exit 1; fi
	@$(call rc_check,$(RC_SELFTEST_DIR)/dropped,$(RC_SELFTEST_DIR)/dropped/$(LEVEL).spef); status=$$?; \
	    grep -h '^ERROR' $(RC_SELFTEST_DIR)/dropped/rc_correlation.log; \
	    if [ $$status -ne 0 ] && grep -q '^ERROR: .*no parasitics' $(RC_SELFTEST_DIR)/dropped/rc_correlation.log; then \
	    echo "rc correlation self-test: the extraction without a net fails as it must"; \
	    else echo "rc correlation self-test: the extraction without a net was not caught"; exit 1; fi
