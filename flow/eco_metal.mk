ECO_CHANGES ?= eco/rehearsal_$(LEVEL).txt
ECO_METAL_DIR = $(BUILD)/$(LEVEL)/eco_metal
ECO_SELFTEST_DIR = $(BUILD)/$(LEVEL)/eco_metal_selftest
ECO_SELFTEST_CASES = $(sort $(wildcard eco/refuse_$(LEVEL)_*.txt))

# metal-only change on the routed layout
# The stamp reruns the stage when ECO_CHANGES names another file. It is written only when the
# stage is asked for, so that other goals leave no folder behind.
ifneq ($(filter eco-metal $(ECO_METAL_DIR)/%,$(MAKECMDGOALS)),)
ECO_STAMP := $(call stamp,$(ECO_METAL_DIR)/changes.txt,$(ECO_CHANGES))
endif

# $(call eco_metal_rules,LEVEL,STAGE,CHANGE_FILE,STAMP)
define eco_metal_rules
$(BUILD)/$(1)/$(2)/$(1).odb: private export ECO_CHANGES := $(3)
$(BUILD)/$(1)/$(2)/$(1).odb: private export ECO_STAGE := $(2)
$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/eco/$(1).odb $(3) flow/eco_metal.tcl flow/corners.tcl \
    $(LAYOUT_COMMON) flow/$(1)/layers.tcl $(SDC_$(1)) $(call partition_views,$(1)) $(4)
	$$(call run_stage,$(1),$(2),flow/eco_metal.tcl)

$(BUILD)/$(1)/$(2)/final.def: $(BUILD)/$(1)/$(2)/$(1).odb
	cp $(BUILD)/$(1)/$(2)/$(1).odb $$(@D)/final.odb
	cp $(BUILD)/$(1)/$(2)/$(1).v $$(@D)/final.v
	cp $(BUILD)/$(1)/$(2)/$(1).def $$@

$(BUILD)/$(1)/$(2)/final.gds: $(BUILD)/$(1)/$(2)/final.def flow/gds.py $(TECH_DIR)/tech.mk $(call partition_gds,$(1)) $(call partition_lefs,$(1))
	$(PYTHON_EXE) flow/gds.py --def $$< --top $(1) --tech $(TECH_PLATFORM)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(call partition_lefs,$(1)) --gds $(KIT_GDS) \
	    $(if $(PARTITIONS_$(1)),--partition-gds $(call partition_gds,$(1))) --empty 'fakeram.*' \
	    --out $$@ > $$(@D)/gds.log 2>&1 || { tail -20 $$(@D)/gds.log; exit 1; }
	@tail -3 $$(@D)/gds.log
endef
$(eval $(call eco_metal_rules,$(LEVEL),eco_metal,$(ECO_CHANGES),$(ECO_STAMP)))

# self-test
# Each case is a change file that the stage must refuse, with the words of the refusal in its
# line '# refused: TEXT'. A case with a line '# move: INSTANCE' passes the edits and must be
# stopped by the check of cell places, which sees that instance shifted after routing.
$(ECO_SELFTEST_DIR)/pass: $(BUILD)/$(LEVEL)/eco/$(LEVEL).odb $(ECO_SELFTEST_CASES) flow/eco_metal.tcl \
    flow/corners.tcl $(LAYOUT_COMMON) flow/$(LEVEL)/layers.tcl $(SDC_$(LEVEL)) $(call partition_views,$(LEVEL))
	@test -n "$(ECO_SELFTEST_CASES)" || { echo "eco/ holds no refusal case for $(LEVEL)"; exit 1; }
	@mkdir -p $(@D) && rm -f $@
	@for file in $(ECO_SELFTEST_CASES); do \
	    name=$$(basename $$file .txt); \
	    expected=$$(sed -n 's/^# refused: //p' $$file); \
	    test -n "$$expected" || { echo "$$file has no '# refused:' line"; exit 1; }; \
	    move=$$(sed -n 's/^# move: //p' $$file); \
	    if env $${move:+ECO_SELFTEST_MOVE=$$move} LEVEL=$(LEVEL) PARTITIONS="$(PARTITIONS_$(LEVEL))" BUILD=$(BUILD) \
	        TECH_TCL=$(TECH_DIR)/tech.tcl ECO_CHANGES=$$file ECO_STAGE=eco_metal_selftest \
	        $(PNR) -exit -no_init flow/eco_metal.tcl > $(@D)/$$name.log 2>&1; then \
	        echo "$$file: the stage took it"; exit 1; fi; \
	    grep -q '^ERROR: ' $(@D)/$$name.log && grep -qF "$$expected" $(@D)/$$name.log \
	        || { echo "$$file: not refused with '$$expected'"; tail -5 $(@D)/$$name.log; exit 1; }; \
	    echo "$$file: refused, $$expected"; \
	done
	@touch $@

.PHONY: eco-metal eco-metal-selftest
eco-metal: $(ECO_METAL_DIR)/final.def $(ECO_METAL_DIR)/final.gds
eco-metal-selftest: $(ECO_SELFTEST_DIR)/pass
