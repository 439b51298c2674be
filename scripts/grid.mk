# Static IR drop along the rails, and release 1.5's grid against the layout's own

IR_DIR := $(BUILD)/ir
IR_DEF := $(SIGNED_DIR)/6_final.def
IR_THREADS ?= 4
IR_LIMITS := signoff/$(DESIGN).limits.toml
IR_SCRIPTS := flow/ir_drop.tcl flow/settings.tcl $(IR_LIMITS)
IR_REPORT_SCRIPTS := scripts/ir_report.py scripts/check_layout.py scripts/netlist.py flow/settings.tcl
SIGNOFF_IR_DIR ?= $(SIGNOFF_OUT)/full/ir

# Sign-off times the drop at the typical corner, whose Liberty gives VDD 0.7 V
IR_SUPPLY := 0.70

# Nodes within this many microns of a rail end count as its row end
IR_END_DISTANCE ?= 3.0

# Release 1.5's grid and its settings, laid afresh on the layout
BASE_GRID_COMMIT := 22797df
BASE_GRID_DIR := $(IR_DIR)/grid_$(BASE_GRID_COMMIT)

# The drop is solved in OpenROAD, as sign-off solves it
RUN_IR = openroad -no_splash -threads $(IR_THREADS) -exit
IR_REPORT = python3 scripts/ir_report.py --def $(IR_DEF) --lef $(MACRO_LEFS) --settings flow/settings.tcl \
  --supply $(IR_SUPPLY) --end-distance $(IR_END_DISTANCE)

# Settings of the analysis, given the folder, the power table and, in place of the layout's own grid, a grid script and
# its settings
ir_drop_settings = RESULT_DIR=$(1) DEF=$(IR_DEF) POWER_TABLE=$(2) SUPPLY=$(IR_SUPPLY) LIMITS=$(IR_LIMITS) \
  GRID_SCRIPT=$(3) GRID_SETTINGS=$(4)

# Run the analysis with its log, and pass its progress lines through
run_ir_drop = mkdir -p $(1) && echo "ir_drop: started, log in $(1)/ir_drop.log" && \
  { $(call ir_drop_settings,$(1),$(2),$(3),$(4)) $(RUN_IR) flow/ir_drop.tcl > $(1)/ir_drop.log 2>&1 || \
  { tail -n 20 $(1)/ir_drop.log; echo "ir_drop: FAILED, log in $(1)/ir_drop.log"; exit 1; }; } && \
  grep '^ir_drop:' $(1)/ir_drop.log && python3 scripts/check_log.py $(1)/ir_drop.log '^\[ERROR' '^Error'

.PHONY: ir_map grid_compare grid_compare_fault
ir_map: $(IR_DIR)/signoff/ir_report.txt
grid_compare: $(IR_DIR)/grid_compare.txt

# Report sign-off's own voltages of the last whole run
$(SIGNOFF_IR_DIR)/VDD.voltage.csv $(SIGNOFF_IR_DIR)/VSS.voltage.csv:
	@echo "ir_map: FAIL, no sign-off voltages $@; run make signoff or set SIGNOFF_IR_DIR"; exit 1

$(IR_DIR)/signoff/ir_report.txt: $(SIGNOFF_IR_DIR)/VDD.voltage.csv $(SIGNOFF_IR_DIR)/VSS.voltage.csv \
  $(SIGNED_DIR)/6_final.odb $(IR_REPORT_SCRIPTS)
	@mkdir -p $(@D)
	@$(IR_REPORT) --run signoff=$(SIGNOFF_IR_DIR) --out $@ --maps $(@D)

# Take release 1.5's grid script and settings from its commit
$(BASE_GRID_DIR)/flow/power_grid.tcl:
	@mkdir -p $(BASE_GRID_DIR)
	@git archive $(BASE_GRID_COMMIT) flow/power_grid.tcl flow/settings.tcl | tar -x -m -C $(BASE_GRID_DIR)
	@test -s $@ -a -s $(BASE_GRID_DIR)/flow/settings.tcl

# Time the layout with release 1.5's grid and with its own, at sign-off's power table, and set them side by side
$(IR_DIR)/base_grid/drops.txt: $(SIGNED_DIR)/6_final.odb $(SIGNOFF_POWER_TABLE) $(BASE_GRID_DIR)/flow/power_grid.tcl \
  $(IR_SCRIPTS)
	@$(call run_ir_drop,$(@D),$(SIGNOFF_POWER_TABLE),$(BASE_GRID_DIR)/flow/power_grid.tcl,$(BASE_GRID_DIR)/flow/settings.tcl)

$(IR_DIR)/layout_grid/drops.txt: $(SIGNED_DIR)/6_final.odb $(SIGNOFF_POWER_TABLE) $(IR_SCRIPTS)
	@$(call run_ir_drop,$(@D),$(SIGNOFF_POWER_TABLE))

$(IR_DIR)/grid_compare.txt: $(IR_DIR)/base_grid/drops.txt $(IR_DIR)/layout_grid/drops.txt $(IR_REPORT_SCRIPTS)
	@$(IR_REPORT) --run release_1.5_grid=$(IR_DIR)/base_grid --run layout_grid=$(IR_DIR)/layout_grid --out $@ \
	  --maps $(IR_DIR)/maps

# The analysis must fail on a power table with one instance renamed, and the report on a voltage file with one line
# cut short
IR_FAULT_DIR := $(IR_DIR)/fault
grid_compare_fault: $(SIGNED_DIR)/6_final.odb $(SIGNOFF_POWER_TABLE) $(IR_DIR)/layout_grid/drops.txt $(IR_SCRIPTS) \
  $(IR_REPORT_SCRIPTS)
	@mkdir -p $(IR_FAULT_DIR)/cut_line
	@awk -F '\t' 'NR > 1 && !done && $$NF > 0 { $$1 = $$1 "_renamed"; done = 1 } { print }' OFS='\t' \
	  $(SIGNOFF_POWER_TABLE) > $(IR_FAULT_DIR)/renamed.tsv
	@$(call ir_drop_settings,$(IR_FAULT_DIR)/renamed,$(IR_FAULT_DIR)/renamed.tsv) \
	  python3 scripts/expect_failure.py --name $@ --log $(IR_FAULT_DIR)/renamed.log \
	  --expect '^ir_drop: FAIL, the table.s instance \S+_renamed is not in the layout$$' -- $(RUN_IR) flow/ir_drop.tcl
	@awk 'NR == 1000 { print substr($$0, 1, 20); next } { print }' $(IR_DIR)/layout_grid/VDD.voltage.csv \
	  > $(IR_FAULT_DIR)/cut_line/VDD.voltage.csv
	@cp $(IR_DIR)/layout_grid/VSS.voltage.csv $(IR_DIR)/layout_grid/rails.txt $(IR_FAULT_DIR)/cut_line
	@python3 scripts/expect_failure.py --name $@ --log $(IR_FAULT_DIR)/cut_line.log \
	  --expect '^ir_report: FAIL, \S+/VDD.voltage.csv:1000: cannot read' \
	  -- $(IR_REPORT) --run cut_line=$(IR_FAULT_DIR)/cut_line --out $(IR_FAULT_DIR)/cut_line.txt
	@rm -f $(IR_FAULT_DIR)/renamed.tsv $(IR_FAULT_DIR)/cut_line/*.csv
	@echo "grid_compare_fault: 2 bad inputs failed as expected"
