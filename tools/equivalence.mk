# Equivalence of the placed netlist with the RTL

# The checker refuses paths through links and inputs in its working folder, so it runs in the real build folder
# with its inputs one folder below.
EQUIV_DIR = $(realpath $(BUILD))/equivalence
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(strip $(foreach library,$(CELL_LIBS) $(MACRO_LIBS),'$(library)')))
EQUIV_WALL_SECONDS ?= 1200

.PHONY: equivalence
equivalence: $(PLACE_DIR)/3_place.odb
	@echo "equivalence: writing the reference of the RTL (LANES as the RTL's default)"
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@gatesyn ref --top $(DESIGN) $(foreach library,$(CELL_LIBS) $(MACRO_LIBS),--lib $(library)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	@python3 scripts/drop_port.py $(PLACE_DIR)/3_place.v scan_out $(EQUIV_DIR)/in/net.v
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(EQUIV_LIBS)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'cfg_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, scan_mode: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: $(EQUIV_WALL_SECONDS)" \
	  "threads: $(THREADS)" \
	  "report_json: 'report.json'" \
	  "log_file: 'equivalence.log'" > $(EQUIV_DIR)/job.yaml
	@echo "equivalence: proving the placed netlist against the RTL"
	@cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log | sed 's/^.*\] //'; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAILED with exit $$status"; exit 1; fi
	@echo "equivalence: PASS"
