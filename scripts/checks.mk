# Project checks

include tools/checks_tools.mk

# Keep the shared modules of the scripts from leaving compiled copies in the checkout
export PYTHONDONTWRITEBYTECODE := 1

# Check the placed design, or the final one with CHECK_STAGE=final
CHECK_STAGE ?= place
CHECK_DIR := $(BUILD)/checks/$(CHECK_STAGE)
ifeq ($(CHECK_STAGE),final)
CHECK_DB := $(SIGNED_DIR)/6_final.odb
CHECK_DEF := $(SIGNED_DIR)/6_final.def
CHECK_NETLIST := $(SIGNED_DIR)/$(DESIGN).v
CHECK_SPEF := $(SIGNED_DIR)/$(DESIGN)_slow.spef
else
CHECK_DB := $(PLACE_DIR)/3_place.odb
CHECK_DEF := $(PLACE_DIR)/3_place.def
CHECK_NETLIST := $(PLACE_DIR)/3_place.v
CHECK_SPEF :=
endif

# A metal revision's edit list names the spare cells that it uses, and REVISION starts from the RTL's value
CHECK_EDITS := $(if $(CHECK_EDIT_LIST),--edits $(CHECK_EDIT_LIST))
RTL_REVISION := $(shell sed -n "s/.*REVISION = 8'h\([0-9a-fA-F]*\);.*/\1/p" rtl/revision.sv)
CHECK_LIBS := $(CELL_LIBS) $(MACRO_LIBS)
CHECK_LEFS := $(CELL_LEFS) $(MACRO_LEFS)
CHECK_VIEWS := --lib $(CHECK_LIBS) --lef $(CHECK_LEFS)
MACRO_MODELS := $(MACROS:%=sim/%.sv)
NETLIST_SCRIPTS := scripts/netlist.py scripts/cell_models.py

# Take the scan and Vt limits from the layout settings
setting = $(shell awk '$$1 == "set" && $$2 == "$(1)" { print $$3 }' flow/settings.tcl)
SCAN_CHAINS := $(call setting,scan_chains)
SCAN_SPREAD_MOST := $(call setting,scan_balance)
SLVT_MOST := $(call setting,slvt_share_limit)
SPARE_PATTERN := $(call setting,spare_pattern)

# Gating and power limits
GATED_LEAST := 0.90
IDLE_MOST := 0.15
QUARTER_MOST := 0.40
QUARTER_PERIOD := 32680

# Spare limits: spare cells against the synthesized cells, and the distance from any cell to a whole group
SPARE_SHARE_LEAST := 0.01
SPARE_REACH_MOST := 40

# Read the bench sources from the design record
bench_field = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["$(1)"]))')
BENCH_FILES := $(call bench_field,files)
BENCH_INCLUDES := $(call bench_field,inc)
BENCH_SOURCES := $(BENCH_FILES) $(foreach folder,$(BENCH_INCLUDES),$(wildcard $(folder)/*))

CHECKS := check_clock_gating check_slvt check_scan_shift check_power check_four_state check_gate_activity check_spares \
  check_spare_reach
.PHONY: checks checks_fault $(CHECKS) $(CHECKS:%=%_fault) spare_leakage
.NOTPARALLEL: checks checks_fault
checks: $(CHECKS)
checks_fault: $(CHECKS:%=%_fault)

# Clock gating share
GATING_CHECK = python3 scripts/clock_gating.py $(CHECK_VIEWS) --least $(GATED_LEAST) --spares '$(SPARE_PATTERN)' \
  $(CHECK_EDITS)

check_clock_gating: $(CHECK_DB)
	@$(GATING_CHECK) --netlist $(CHECK_NETLIST)

check_clock_gating_fault:
	@python3 scripts/expect_failure.py --name $@ --expect '^clock_gating: FAIL, [0-9.]+% gated' --log $(CHECK_DIR)/fault/gating.log \
	  -- $(GATING_CHECK) --netlist tests/cases/gating_short.v

# SLVT share of the standard cells
check_slvt: $(CHECK_DB)
	@python3 scripts/vt_share.py --netlist $(CHECK_NETLIST) $(CHECK_VIEWS) --most $(SLVT_MOST)

check_slvt_fault:
	@python3 scripts/expect_failure.py --name $@ --expect '^vt_share: FAIL, SLVT is' --log $(CHECK_DIR)/fault/slvt.log \
	  -- python3 scripts/vt_share.py --netlist tests/cases/slvt_heavy.v $(CHECK_VIEWS) --most $(SLVT_MOST)

# Scan chains traced in the netlist, then shifted in simulation
SCAN_CHECK = python3 scripts/scan_shift.py $(CHECK_VIEWS) --models $(MACRO_MODELS) --bench tests/scan_shift_tb.sv \
  --chains $(SCAN_CHAINS) --balance $(SCAN_SPREAD_MOST) --simulate "$(RUN_SCAN_SIMULATION)" \
  --spares '$(SPARE_PATTERN)' $(CHECK_EDITS)

check_scan_shift: $(CHECK_DB)
	@$(SCAN_CHECK) --netlist $(CHECK_NETLIST) --work $(CHECK_DIR)/scan

# Tie the scan enable of one flop low, so that the chain through it loses the shifted data
check_scan_shift_fault: $(CHECK_DB)
	@python3 scripts/netlist_fault.py $(CHECK_NETLIST) $(CHECK_DIR)/fault/scan/tied_scan_enable.v \
	  --cell 'SDFH*' --index 7000 --pin SE --value 0
	@python3 scripts/expect_failure.py --name $@ --expect '^scan: chain +[0-9]+ FAIL' --log $(CHECK_DIR)/fault/scan.log \
	  -- $(SCAN_CHECK) --netlist $(CHECK_DIR)/fault/scan/tied_scan_enable.v --work $(CHECK_DIR)/fault/scan

# Compile the bench with the netlist, the cell models and the activity dump
POWER_DIR := $(CHECK_DIR)/power
POWER_PROGRAM := $(POWER_DIR)/build/power_dump

$(POWER_DIR)/cells.v: $(CHECK_DB) $(NETLIST_SCRIPTS)
	@python3 scripts/cell_models.py --netlist $(CHECK_NETLIST) $(CHECK_VIEWS) --out $@

$(POWER_DIR)/files.f: $(POWER_DIR)/cells.v $(MACRO_MODELS) $(BENCH_SOURCES) tests/power_dump.sv
	@printf '%s\n' $(abspath $(POWER_DIR)/cells.v $(MACRO_MODELS) $(CHECK_NETLIST) $(BENCH_FILES) tests/power_dump.sv) \
	  $(BENCH_INCLUDES:%=+incdir+$(CURDIR)/%) > $@

$(POWER_PROGRAM): $(POWER_DIR)/files.f
	@echo "power: compiling the bench with $(CHECK_NETLIST), log in $(POWER_DIR)/build.log"
	@$(call build_power_simulation,$(POWER_DIR)/build,$<) > $(POWER_DIR)/build.log 2>&1 || \
	  { tail -n 20 $(POWER_DIR)/build.log; echo "power: FAIL, the bench did not compile"; exit 1; }
	@test -x $@ || { echo "power: FAIL, no program $@"; exit 1; }

POWER_CHECK = python3 scripts/power.py --program $(POWER_PROGRAM) --run-options "$(POWER_RUN_OPTIONS)" \
  --layout "$(RUN_CHECK_LAYOUT)" --report-script scripts/power_report.tcl --database $(CHECK_DB) --spef "$(CHECK_SPEF)" \
  --scope power_dump/bench/dut --least-annotated 0.99 --parallel 3 --reference full --spares '$(SPARE_PATTERN)' \
  $(CHECK_EDITS)

# The bench expects the shipping function, which the placed base of release 1.4 lacks, so power takes the final layout
.PHONY: power_stage
check_power check_power_fault: power_stage
power_stage:
	@test "$(CHECK_STAGE)" = final || { echo "power: FAIL, the placed base lacks the shipping function, use CHECK_STAGE=final"; \
	  exit 1; }

# Measure full load, quarter load and idle at the slow corner, and hold the last two against full load
check_power: $(POWER_PROGRAM)
	@$(POWER_CHECK) --work $(POWER_DIR)/runs \
	  --workload full "+test=workload" load \
	  --workload quarter "+test=quarter +ctu_period=$(QUARTER_PERIOD)" quarter \
	  --workload idle "+test=quarter +ctu_period=$(QUARTER_PERIOD)" idle \
	  --ratio quarter $(QUARTER_MOST) --ratio idle $(IDLE_MOST)

# Measure the full load window as idle, which must exceed the idle limit
check_power_fault: $(POWER_PROGRAM)
	@python3 scripts/expect_failure.py --name $@ --expect '^power: FAIL, idle is' --log $(CHECK_DIR)/fault/power.log \
	  -- $(POWER_CHECK) --work $(CHECK_DIR)/fault/power \
	  --workload full "+test=workload" load \
	  --workload idle "+test=workload" load \
	  --ratio idle $(IDLE_MOST)

# Four-state runs of the bench on RTL, where no control output may be unknown after reset
FOUR_STATE_DIR := $(BUILD)/checks/four_state
FOUR_STATE_RUNS := --run "+test=core_reset" --run "+test=cfg_reset"

$(FOUR_STATE_DIR)/files.f: $(RTL) $(wildcard sim/*.sv) $(BENCH_SOURCES) tests/four_state_tb.sv
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(wildcard sim/*.sv) $(RTL) $(BENCH_FILES) tests/four_state_tb.sv) \
	  $(BENCH_INCLUDES:%=+incdir+$(CURDIR)/%) > $@

check_four_state: $(FOUR_STATE_DIR)/files.f
	@python3 scripts/four_state.py --simulate "$(call run_four_state,$<)" $(FOUR_STATE_RUNS) --work $(FOUR_STATE_DIR)/runs

# Force mv_tready unknown for two cycles after reset
check_four_state_fault: $(FOUR_STATE_DIR)/files.f
	@python3 scripts/expect_failure.py --name $@ --expect 'unknown stream control output' \
	  --log $(FOUR_STATE_DIR)/fault.log \
	  -- python3 scripts/four_state.py --simulate "$(call run_four_state,$<)" --run "+test=core_reset +inject_x=200" \
	  --work $(FOUR_STATE_DIR)/fault

# Clock gates of the lanes that LANE_MASK leaves out and of the idle block, watched on RTL
GATE_DIR := $(BUILD)/checks/gate_activity
GATE_RUNS := --run "+test=quarter" --run "+test=quarter +ctu_period=$(QUARTER_PERIOD)"

$(GATE_DIR)/files.f: $(RTL) $(wildcard sim/*.sv) $(BENCH_SOURCES) tests/gate_activity_tb.sv
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(wildcard sim/*.sv) $(RTL) $(BENCH_FILES) tests/gate_activity_tb.sv) \
	  $(BENCH_INCLUDES:%=+incdir+$(CURDIR)/%) > $@

$(GATE_DIR)/fault.f: $(GATE_DIR)/files.f tests/gate_activity_fault.sv
	@cp $< $@
	@echo $(abspath tests/gate_activity_fault.sv) >> $@

check_gate_activity: $(GATE_DIR)/files.f
	@python3 scripts/gate_activity.py --simulate "$(call run_gate_activity,$<)" $(GATE_RUNS) --work $(GATE_DIR)/runs

# Hold the output gate of a left-out lane open, then the walk gate of the sequencer
check_gate_activity_fault: $(GATE_DIR)/fault.f
	@python3 scripts/expect_failure.py --name $@ --expect '^gate_activity: FAIL, 2 of 2 runs failed' \
	  --log $(GATE_DIR)/fault.log \
	  -- python3 scripts/gate_activity.py --simulate "$(call run_gate_activity,$<)" \
	  --run "+test=quarter +open_gate=lane" --run "+test=quarter +open_gate=walk" --work $(GATE_DIR)/fault

# Spare groups and revision bits of the placed or final DEF
SPARE_VIEWS := --lef $(CELL_LEFS) $(MACRO_LEFS) --settings flow/settings.tcl
SPARE_CHECK = python3 scripts/spare_check.py $(SPARE_VIEWS) --synthesis-summary $(SYNTH_DIR)/summary.txt \
  --least $(SPARE_SHARE_LEAST) --base-revision $(RTL_REVISION) $(CHECK_EDITS)
SPARE_FAULT_DIR := $(CHECK_DIR)/fault/spares
REVISION_BIT_0 := u_cfg_regs.u_revision.g_bit\[0\].u_bit

SPARE_LEFT_MISS := '^spares: wiring +MISS spare_21_aoi21/A1 is on the design net u_cfg_regs._172_'

check_spares: $(CHECK_DB)
	@$(SPARE_CHECK) --def $(CHECK_DEF)

# Move an input of a spare cell onto a port's net, then another onto VSS, then an input of an unused cell of a used
# group onto a design net, and take REVISION bit 0 off both of its tie cells
check_spares_fault: $(CHECK_DB)
	@python3 scripts/spare_fault.py move-pin $(CHECK_DEF) $(SPARE_FAULT_DIR)/design_net.def spare_00_nand2 A cfg_req
	@python3 scripts/expect_failure.py --name $@ --log $(SPARE_FAULT_DIR)/design_net.log \
	  --expect '^spares: wiring +MISS spare_00_nand2/A is on the design net cfg_req' \
	  -- $(SPARE_CHECK) --def $(SPARE_FAULT_DIR)/design_net.def
	@python3 scripts/spare_fault.py move-pin $(CHECK_DEF) $(SPARE_FAULT_DIR)/supply.def spare_01_aoi21 B VSS
	@python3 scripts/expect_failure.py --name $@ --log $(SPARE_FAULT_DIR)/supply.log \
	  --expect '^spares: wiring +MISS spare_01_aoi21/B is on the supply net VSS' \
	  -- $(SPARE_CHECK) --def $(SPARE_FAULT_DIR)/supply.def
	@python3 scripts/spare_fault.py move-pin $(CHECK_DEF) $(SPARE_FAULT_DIR)/left_cell.def \
	  spare_21_aoi21 A1 u_cfg_regs._172_
	@python3 scripts/expect_failure.py --name $@ --log $(SPARE_FAULT_DIR)/left_cell.log --expect $(SPARE_LEFT_MISS) \
	  -- $(SPARE_CHECK) --def $(SPARE_FAULT_DIR)/left_cell.def
	@python3 scripts/spare_fault.py open-pins $(CHECK_DEF) $(SPARE_FAULT_DIR)/revision_open.def \
	  '$(REVISION_BIT_0).u_low/L' '$(REVISION_BIT_0).u_high/H'
	@python3 scripts/expect_failure.py --name $@ --log $(SPARE_FAULT_DIR)/revision_open.log \
	  --expect '^spares: revision +MISS the net of bit 0 is on neither of its tie cells' \
	  -- $(SPARE_CHECK) --def $(SPARE_FAULT_DIR)/revision_open.def
	@rm -f $(SPARE_FAULT_DIR)/design_net.def $(SPARE_FAULT_DIR)/supply.def $(SPARE_FAULT_DIR)/left_cell.def \
	  $(SPARE_FAULT_DIR)/revision_open.def

# Distance from every standard cell to the farthest cell of its nearest group, and on a metal revision to the groups
# that it leaves whole, which is printed and not judged
SPARE_REACH = python3 scripts/spare_reach.py $(SPARE_VIEWS) --most $(SPARE_REACH_MOST) $(CHECK_EDITS)

check_spare_reach: $(CHECK_DB)
	@$(SPARE_REACH) --def $(CHECK_DEF)

# Remove spare_00_, the group in the south-west corner. The next groups stand about 25 um east of it and 28 um north,
# so the reset synchronizers and input buffers in the corner lie over 40 um from the farthest cell of either.
check_spare_reach_fault: $(CHECK_DB)
	@python3 scripts/spare_fault.py remove-group $(CHECK_DEF) $(SPARE_FAULT_DIR)/group_removed.def spare_00_
	@python3 scripts/expect_failure.py --name $@ --expect '^spare_reach: FAIL, [0-9]+ cells over $(SPARE_REACH_MOST) um' \
	  --log $(SPARE_FAULT_DIR)/group_removed.log -- $(SPARE_REACH) --def $(SPARE_FAULT_DIR)/group_removed.def
	@rm -f $(SPARE_FAULT_DIR)/group_removed.def

# Area and leakage of the spare groups at SS and TT from the Liberty views, for the release record
SPARE_TYPICAL_LIBS := $(subst _SS_,_TT_,$(CELL_LIBS))

spare_leakage: $(CHECK_DB)
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/spare_leakage.py --def $(CHECK_DEF) $(SPARE_VIEWS) --slow $(CELL_LIBS) \
	  --typical $(SPARE_TYPICAL_LIBS) --out $(CHECK_DIR)/spare_leakage.txt $(CHECK_EDITS)
