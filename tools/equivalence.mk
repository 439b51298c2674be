# Equivalence of the netlist with the RTL, register by register

# The checker refuses paths through links and inputs in its working folder, so it runs in the real build folder
# with its inputs one folder below.
EQUIV_DIR = $(realpath $(BUILD))/equivalence
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(strip $(foreach library,$(CELL_LIBS) $(MACRO_LIBS),'$(library)')))
EQUIV_WALL_SECONDS ?= 2400

# Prove the final netlist against the RTL, or with EQUIV_STAGE=place the placed netlist, which needs no routing. A
# metal revision that wires spare flops into the design names them after the RTL registers that they hold in
# EQUIV_REGISTER_MAP, so that the checker pairs them.
EQUIV_STAGE ?= final
ifeq ($(EQUIV_STAGE),place)
EQUIV_DB := $(PLACE_DIR)/3_place.odb
EQUIV_NETLIST := $(PLACE_DIR)/3_place.v
else
EQUIV_DB := $(SIGNED_DIR)/6_final.odb
EQUIV_NETLIST := $(SIGNED_DIR)/$(DESIGN).v
endif
EQUIV_RTL := $(RTL)
EQUIV_REGISTER_MAP ?=

# Every register of the design lies under one of these prefixes, and the lane proof keeps the lanes and the cost select
ALL_REGISTERS := u_ g_lane[
LANE_REGISTERS := g_lane[ u_cost_select.
LANES_DIR = $(realpath $(BUILD))/equivalence_lanes
LANES_FAULT_CELL := XOR2x2_ASAP7_75t_R
LANES_FAULT_SWAP := XNOR2x2_ASAP7_75t_R

# A job whose kept flops nothing reads passes with no register paired, so the pairs are counted as well
COUNT_PAIRS = python3 -c 'import json, sys; paired = json.load(open(sys.argv[1]))["registers"]["paired"]; \
  flops = len(open(sys.argv[2]).readlines()); \
  print(f"{sys.argv[3]}: {paired} registers paired for {flops} kept flops"); sys.exit(paired < flops)'

# Prove the registers under some prefixes of a netlist in a folder: $(call prove_registers,FOLDER,NETLIST,PREFIXES,NAME)
# Every other register becomes an input of both designs, and each kept flop is shown at an output, so that the checker
# pairs them and proves each one's next state. The spare cells that nothing reads are taken out first, because the
# checker refuses their clock gates' tied enables, and the spares that a metal revision wired into the design stay.
define prove_registers
	@echo "$(4): writing the reference of the RTL (LANES as the RTL's default)"
	@rm -rf $(1) && mkdir -p $(1)/in
	@gatesyn ref --top $(DESIGN) $(foreach library,$(CELL_LIBS) $(MACRO_LIBS),--lib $(library)) \
	  --remove-port scan_out --findings $(1)/findings.txt -o $(1)/ref.v $(EQUIV_RTL) > $(1)/ref.log 2>&1 \
	  || { tail -n 20 $(1)/ref.log; exit 1; }
	@cp $(1)/ref.v.boxes $(1)/in/ref.v.boxes
	@python3 scripts/drop_port.py $(2) scan_out $(1)/net.v
	@python3 scripts/drop_instances.py $(1)/net.v '$(SPARE_PATTERN)' $(1)/net.v
	@$(if $(EQUIV_REGISTER_MAP),python3 scripts/rename_registers.py $(1)/net.v $(EQUIV_REGISTER_MAP) $(1)/net.v,true)
	@python3 scripts/cut_registers.py --reference $(1)/ref.v --netlist $(1)/net.v --lib $(CELL_LIBS) \
	  --keep $(foreach prefix,$(3),'$(prefix)') --list $(1)/kept_flops.txt \
	  --out-reference $(1)/in/ref.v --out-netlist $(1)/in/net.v | tee $(1)/cut.log
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(EQUIV_LIBS)]" \
	  "registers: paired" \
	  "mode: strict" \
	  "polarity: either" \
	  "controls: plain" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'cfg_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, scan_mode: 0}" \
	  "budget_wall_s: $(EQUIV_WALL_SECONDS)" \
	  "threads: $(THREADS)" \
	  "report_json: 'report.json'" \
	  "log_file: 'equivalence.log'" > $(1)/job.yaml
	@echo "$(4): proving $$(wc -l < $(1)/kept_flops.txt) flops of $(2) register by register"
	@cd $(1) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log | sed 's/^.*\] //'; \
	  if [ $$status -ne 0 ]; then echo "$(4): FAILED with exit $$status"; exit 1; fi
	@$(COUNT_PAIRS) $(1)/report.json $(1)/kept_flops.txt $(4)
endef

# Every register, with none of them made an input
.PHONY: equivalence
equivalence: $(EQUIV_DB)
	$(call prove_registers,$(EQUIV_DIR),$(EQUIV_NETLIST),$(ALL_REGISTERS),equivalence)
	@grep -q ' 0 other flops and 0 registers of the reference made inputs' $(EQUIV_DIR)/cut.log \
	  || { echo "equivalence: FAIL, some registers lie outside $(ALL_REGISTERS) and were made inputs"; exit 1; }
	@echo "equivalence: PASS"

# The proof must fail on the final netlist with one gate of the register block swapped for another function
EQUIV_FAULT_DIR = $(EQUIV_DIR)_fault
.PHONY: equivalence_fault equivalence_run
equivalence_fault: $(SIGNED_DIR)/6_final.odb
	@mkdir -p $(EQUIV_FAULT_DIR)
	@python3 scripts/netlist_fault.py $(SIGNED_DIR)/$(DESIGN).v $(EQUIV_FAULT_DIR)/swapped_gate.v \
	  --cell AND2x2_ASAP7_75t_R --instance 'u_cfg_regs.*' --index 0 --swap OR2x2_ASAP7_75t_R
	@python3 scripts/expect_failure.py --name $@ --expect '^Verdict: NOT-EQUIVALENT' --log $(EQUIV_FAULT_DIR)/check.log \
	  -- $(MAKE) --no-print-directory equivalence_run EQUIV_STAGE=final EQUIV_RUN_DIR=$(EQUIV_FAULT_DIR)/run \
	  EQUIV_RUN_NETLIST=$(EQUIV_FAULT_DIR)/swapped_gate.v

equivalence_run:
	$(call prove_registers,$(EQUIV_RUN_DIR),$(EQUIV_RUN_NETLIST),$(ALL_REGISTERS),equivalence)

# The lane and cost select registers alone, the points that sign-off's RTL comparison leaves to random cycles
.PHONY: equivalence_lanes equivalence_lanes_fault equivalence_lanes_run
equivalence_lanes: $(EQUIV_DB)
	$(call prove_registers,$(LANES_DIR),$(EQUIV_NETLIST),$(LANE_REGISTERS),equivalence_lanes)
	@echo "equivalence_lanes: PASS"

# The lane proof must fail on a netlist in which one gate of a lane's adder is swapped
equivalence_lanes_fault: $(EQUIV_DB)
	@mkdir -p $(LANES_DIR)_fault
	@python3 scripts/netlist_fault.py $(EQUIV_NETLIST) $(LANES_DIR)_fault/swapped_gate.v \
	  --cell $(LANES_FAULT_CELL) --instance 'g_lane[3].u_lane.*' --index 0 --swap $(LANES_FAULT_SWAP)
	@python3 scripts/expect_failure.py --name $@ --expect '^Verdict: NOT-EQUIVALENT' --log $(LANES_DIR)_fault/check.log \
	  -- $(MAKE) --no-print-directory equivalence_lanes_run LANES_RUN_DIR=$(LANES_DIR)_fault/run \
	  LANES_RUN_NETLIST=$(LANES_DIR)_fault/swapped_gate.v

equivalence_lanes_run:
	$(call prove_registers,$(LANES_RUN_DIR),$(LANES_RUN_NETLIST),$(LANE_REGISTERS),equivalence_lanes)
