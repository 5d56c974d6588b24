SYNTH_TOOL = gatesyn
SYNTH_THREADS = 4
PNR = laypnr
# estimates from the extraction rules, sourced by the layout stages
ESTIMATE_HOOK = tools/estimate_rules.tcl
SIM = poppy
EQ_TOOL = eqcheck
EQ_BUDGET_S = 3600

# synthesis, one rule per level: $(call synth_rule,FOLDER,TOP)
# A revision of a level has a folder of its own and the level's constraints.
define synth_rule
$(BUILD)/$(1)/synth/synth.v: tools/synth.tcl $(TECH_DIR)/tech.tcl $(SDC_$(2)) $(RTL_$(1)) \
    $(call stamp,$(BUILD)/$(1)/synth/inputs.txt,$(SYNTH_TOOL) $(SYNTH_THREADS) $(RTL_$(1)))
	@mkdir -p $$(@D)
	$(SYNTH_TOOL) tools/synth.tcl $(2) $$(@D) $(TECH_DIR)/tech.tcl constraints/$(2)$(SDC_TAG).func.sdc $(SYNTH_THREADS) $(RTL_$(1)) \
	    > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $$(@D)/synth.log
	@cat $$(@D)/summary.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level),$(level))))
$(foreach revision,$(REVISIONS),$(eval $(call synth_rule,$(revision),$(REVISION_TOP_$(revision)))))

# equivalence of a map_lane netlist with the RTL
# The checker refuses paths through a link and inputs in its working folder, so it runs in
# the real folder with its inputs one folder below. Scan outputs are taken off both sides.
EQ_DIR = $(BUILD)/$(LEVEL)/eq
EQ_LIBS = $(LIB_FILES_SS)
EQ_STAGES = $(BUILD)/$(LEVEL)/synth/stages

$(EQ_DIR)/pass: $(NETLIST) $(RTL_$(LEVEL)) $(call stamp,$(BUILD)/$(LEVEL)/eq.inputs,$(NETLIST) $(EQ_BUDGET_S)) tools/eqcheck/$(LEVEL).yaml tools/eqcheck/remove_ports.tcl $(TECH_DIR)/tech.tcl $(BUILD)/$(LEVEL)/synth/synth.v
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTH_TOOL) ref --top $(LEVEL) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_$(LEVEL)) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	touch $(EQ_DIR)/in/ref.v.boxes
	tclsh tools/eqcheck/remove_ports.tcl $(NETLIST) $(EQ_DIR)/in/netlist.v $(LEVEL) scan_out
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	sed -e 's|@LIBERTY@|$(foreach lib,$(EQ_LIBS),"$(lib)",)|; s|,]|]|' -e 's|@BUDGET@|$(EQ_BUDGET_S)|' \
	    tools/eqcheck/$(LEVEL).yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQ_TOOL) --config job.yaml > eq.log 2>&1; status=$$?; \
	    tail -5 eq.log; echo "$(EQ_TOOL) exit $$status"; test $$status -eq 0
	echo $(NETLIST) > $@
