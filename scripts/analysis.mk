# Power by cell group and hold buffer strings of the final layout

ANALYSIS_SOURCE := $(SIGNED_DIR)
ANALYSIS_DB := $(ANALYSIS_SOURCE)/6_final.odb
ANALYSIS_DEF := $(ANALYSIS_SOURCE)/6_final.def
ANALYSIS_NETLIST := $(ANALYSIS_SOURCE)/$(DESIGN).v
ANALYSIS_SCRIPTS := scripts/clock_network.py scripts/netlist.py
ANALYSIS_LIBS := --lib $(CELL_LIBS) $(MACRO_LIBS)
ANALYSIS_LEFS := --lef $(CELL_LEFS) $(MACRO_LEFS)

# Per-instance power: the sign-off table at TT and the full load of the own power check at SS
SIGNOFF_POWER_TABLE ?= $(SIGNOFF_OUT)/full/power/instances.tsv
CHECK_POWER_TABLE := $(BUILD)/checks/final/power/runs/full_instances_all.rpt

POWER_GROUPS = python3 scripts/power_groups.py --def $(ANALYSIS_DEF) $(ANALYSIS_LIBS) $(ANALYSIS_LEFS) --spares '$(SPARE_PATTERN)'
HOLD_STRINGS = python3 scripts/hold_strings.py --def $(ANALYSIS_DEF) $(ANALYSIS_LIBS) $(ANALYSIS_LEFS)
CLOCK_NETWORK = python3 scripts/clock_network.py --def $(ANALYSIS_DEF) $(ANALYSIS_LIBS) --spares '$(SPARE_PATTERN)'

.PHONY: analysis analysis_fault
analysis: $(ANALYSIS_DIR)/power_groups_tt.rpt $(ANALYSIS_DIR)/power_groups_ss.rpt $(ANALYSIS_DIR)/hold_strings.rpt \
  $(ANALYSIS_DIR)/clock_buffers.tsv
	@echo "analysis: reports in $(ANALYSIS_DIR)"

# Name the command that makes a missing table
$(SIGNOFF_POWER_TABLE):
	@echo "analysis: FAIL, no sign-off power table $@; run make signoff or set SIGNOFF_POWER_TABLE"; exit 1

$(CHECK_POWER_TABLE):
	@echo "analysis: FAIL, no power check table $@; run make check_power CHECK_STAGE=final"; exit 1

$(ANALYSIS_DIR)/power_groups_tt.rpt: $(ANALYSIS_DB) $(SIGNOFF_POWER_TABLE) scripts/power_groups.py $(ANALYSIS_SCRIPTS)
	@mkdir -p $(@D)
	@$(POWER_GROUPS) --netlist $(ANALYSIS_NETLIST) --table $(SIGNOFF_POWER_TABLE) \
	  --title "sign-off at TT, full load" --out $@

$(ANALYSIS_DIR)/power_groups_ss.rpt: $(ANALYSIS_DB) $(CHECK_POWER_TABLE) scripts/power_groups.py $(ANALYSIS_SCRIPTS)
	@mkdir -p $(@D)
	@$(POWER_GROUPS) --netlist $(ANALYSIS_NETLIST) --table $(CHECK_POWER_TABLE) \
	  --title "power check at SS, full load" --out $@

$(ANALYSIS_DIR)/hold_strings.rpt: $(ANALYSIS_DB) scripts/hold_strings.py $(ANALYSIS_SCRIPTS)
	@mkdir -p $(@D)
	@$(HOLD_STRINGS) --netlist $(ANALYSIS_NETLIST) --out $@ --samples $(ANALYSIS_DIR)/hold_samples.txt

$(ANALYSIS_DIR)/hold_samples.txt: $(ANALYSIS_DIR)/hold_strings.rpt

$(ANALYSIS_DIR)/clock_buffers.tsv: $(ANALYSIS_DB) $(ANALYSIS_SCRIPTS)
	@mkdir -p $(@D)
	@$(CLOCK_NETWORK) --netlist $(ANALYSIS_NETLIST) --listing $@

# Drop one instance from the power table, then add one that the design lacks, take a leaf clock buffer off the clock,
# and make a hold buffer an inverter in the netlist and the DEF
analysis_fault: $(ANALYSIS_DB) $(CHECK_POWER_TABLE)
	@mkdir -p $(ANALYSIS_FAULT_DIR)
	@grep -v ' clk_trunk_0$$' $(CHECK_POWER_TABLE) > $(ANALYSIS_FAULT_DIR)/table_short.rpt
	@python3 scripts/expect_failure.py --name $@ --log $(ANALYSIS_FAULT_DIR)/table_short.log \
	  --expect '^power_groups: FAIL, 1 instances of the design are not in the table, such as clk_trunk_0$$' \
	  -- $(POWER_GROUPS) --netlist $(ANALYSIS_NETLIST) --table $(ANALYSIS_FAULT_DIR)/table_short.rpt \
	  --title "fault" --out $(ANALYSIS_FAULT_DIR)/table_short_groups.rpt
	@{ cat $(CHECK_POWER_TABLE); echo " 1.0e-06 1.0e-06 1.0e-09 2.0e-06 spare_buffer_0"; } \
	  > $(ANALYSIS_FAULT_DIR)/table_extra.rpt
	@python3 scripts/expect_failure.py --name $@ --log $(ANALYSIS_FAULT_DIR)/table_extra.log \
	  --expect '^power_groups: FAIL, 1 instances of the table are not in the design, such as spare_buffer_0$$' \
	  -- $(POWER_GROUPS) --netlist $(ANALYSIS_NETLIST) --table $(ANALYSIS_FAULT_DIR)/table_extra.rpt \
	  --title "fault" --out $(ANALYSIS_FAULT_DIR)/table_extra_groups.rpt
	@python3 scripts/netlist_fault.py $(ANALYSIS_NETLIST) $(ANALYSIS_FAULT_DIR)/leaf_off_clock.v \
	  --cell 'BUF*' --instance 'clkbuf_leaf_*' --index 0 --pin A --value 0
	@python3 scripts/expect_failure.py --name $@ --log $(ANALYSIS_FAULT_DIR)/leaf_off_clock.log \
	  --expect '^clock_network: error, the clock buffer clkbuf_leaf_\S+ \(BUF\S+\) is on no clock network' \
	  -- $(CLOCK_NETWORK) --netlist $(ANALYSIS_FAULT_DIR)/leaf_off_clock.v
	@hold=$$(awk '$$1 == "-" && $$2 ~ /^hold/ && $$3 ~ /^BUFx2_/ { print $$2; exit }' $(ANALYSIS_DEF)); \
	  python3 scripts/netlist_fault.py $(ANALYSIS_NETLIST) $(ANALYSIS_FAULT_DIR)/hold_inverter.v \
	    --cell 'BUFx2_*' --instance "$$hold" --index 0 --swap INVx1_ASAP7_75t_R && \
	  sed "s/^\( *- $$hold \)BUFx2_ASAP7_75t_[A-Z]* /\1INVx1_ASAP7_75t_R /" $(ANALYSIS_DEF) \
	    > $(ANALYSIS_FAULT_DIR)/hold_inverter.def && \
	  python3 scripts/expect_failure.py --name $@ --log $(ANALYSIS_FAULT_DIR)/hold_inverter.log \
	    --expect '^hold_strings: FAIL, the hold buffer '"$$hold"' is a INVx1_ASAP7_75t_R, not a buffer$$' \
	    -- python3 scripts/hold_strings.py --def $(ANALYSIS_FAULT_DIR)/hold_inverter.def $(ANALYSIS_LIBS) \
	    $(ANALYSIS_LEFS) --netlist $(ANALYSIS_FAULT_DIR)/hold_inverter.v --out $(ANALYSIS_FAULT_DIR)/hold_inverter.rpt \
	    --samples $(ANALYSIS_FAULT_DIR)/hold_inverter_samples.txt
	@rm -f $(ANALYSIS_FAULT_DIR)/hold_inverter.def
	@echo "analysis_fault: 4 bad inputs failed as expected"
