# Metal-only ECOs and the drill

METAL_ECO_SCRIPTS := flow/open.tcl flow/settings.tcl flow/metal_eco.tcl flow/marker_count.tcl
METAL_ECO_PATH_SCRIPTS := flow/open.tcl flow/settings.tcl flow/modes.tcl flow/metal_eco_paths.tcl $(FUNC_SDC) $(SHIFT_SDC)

# A metal-only change may touch wires and vias from M1 up, and nothing below
METAL_LAYERS := --allow 'M[1-9]*' --allow 'V[1-9]*'

# A metal-only ECO, given its folder, the folder of the base's final outputs, the edits and, where wanted, 1 to route
# with blockages beside the fixed clock wires: the edited and re-routed database, then the final outputs, the layer
# comparison, the re-routed wires' spacing to the clock wires, the pictures and the paths through the touched nets
define metal_eco
$(1)/metal_eco/inputs.sha256: $(2)/6_final.odb FORCE
	@python3 scripts/stamp.py $$@ $(if $(4),--word CLOCK_KEEPOUT=$(4)) $$< $(2)/6_final.def $(3) $(METAL_ECO_SCRIPTS) \
	  $(KIT_VIEWS)

$(1)/metal_eco/metal_eco.odb: $(1)/metal_eco/inputs.sha256
	@RESULT_DIR=$(1)/metal_eco INPUT_DB=$(2)/6_final.odb BASE_DEF=$(2)/6_final.def EDITS=$(3) CLOCK_KEEPOUT=$(4) \
	  scripts/run_stage.sh eco $(1)/metal_eco/metal_eco.log $$(RUN_LAYOUT) flow/metal_eco.tcl
	@python3 scripts/check_log.py $(1)/metal_eco/metal_eco.log $$(LAYOUT_LOG_FAULTS)

$(eval $(call final_outputs,$(1),$(1)/metal_eco/metal_eco.odb))

$(1)/layers.txt: $(1)/6_final.gds $(2)/6_final.gds scripts/gds_layer_diff.py $(LAYER_MAP)
	@$$(PYTHON_EXE) scripts/gds_layer_diff.py --tech $(LAYER_MAP) $(METAL_LAYERS) $(2)/6_final.gds $$< > $$@; \
	  status=$$$$?; cat $$@; exit $$$$status

$(1)/ndr_spacing.txt: $(1)/6_final.odb scripts/ndr_spacing.py
	@python3 scripts/ndr_spacing.py --def $(1)/6_final.def --nets $(1)/metal_eco/rerouted_nets.txt --tech $(TECH_LEF) \
	  --report $(1)/ndr_spacing_pairs.txt > $$@; status=$$$$?; cat $$@; exit $$$$status

$(1)/metal_eco.png: $(1)/6_final.odb flow/metal_eco_picture.tcl
	@RESULT_DIR=$(1) DEF=$(1)/6_final.def NETS=$(1)/metal_eco/rerouted_nets.txt \
	  scripts/run_stage.sh picture $(1)/picture.log $$(RUN_PICTURE) flow/metal_eco_picture.tcl
	@test -s $$@ -a -s $(1)/metal_eco_edits.png

$(1)/paths/touched_paths.txt: $(1)/6_final.odb $(METAL_ECO_PATH_SCRIPTS)
	@RESULT_DIR=$(1)/paths INPUT_DB=$(1)/6_final.odb SPEF=$(1)/$(DESIGN)_slow.spef NETS=$(1)/metal_eco/rerouted_nets.txt \
	  scripts/run_stage.sh timing $(1)/paths/paths.log $$(RUN_LAYOUT) flow/metal_eco_paths.tcl
	@python3 scripts/check_log.py $(1)/paths/paths.log $$(LAYOUT_LOG_FAULTS)

$(1)/paths_before/touched_paths.txt: $(1)/metal_eco/metal_eco.odb $(2)/6_final.odb $(METAL_ECO_PATH_SCRIPTS)
	@RESULT_DIR=$(1)/paths_before INPUT_DB=$(2)/6_final.odb SPEF=$(2)/$(DESIGN)_slow.spef \
	  NETS=$(1)/metal_eco/rerouted_nets.txt BEFORE_ECO=1 \
	  scripts/run_stage.sh timing $(1)/paths_before/paths.log $$(RUN_LAYOUT) flow/metal_eco_paths.tcl
	@python3 scripts/check_log.py $(1)/paths_before/paths.log $$(LAYOUT_LOG_FAULTS)
endef

# The drill: REVISION moved from 0x30 to 0x31 and one gate moved onto a spare, on the base's final layout. Sign-off's
# frozen holds it to the base: every layer below the first metal, the pins, the outline and the ports.
DRILL_DIR := $(BUILD)/drill
DRILL_EDITS := eco/drill.eco
DRILL_OPEN_INPUT := spare_22_nor2/A
$(eval $(call metal_eco,$(DRILL_DIR),$(SIGNED_DIR),$(DRILL_EDITS)))

.PHONY: drill drill_signoff metal_eco_fault gds_layer_diff_fault
drill: $(DRILL_DIR)/6_final.gds $(DRILL_DIR)/layers.txt $(DRILL_DIR)/ndr_spacing.txt $(DRILL_DIR)/metal_eco.png \
  $(DRILL_DIR)/paths/touched_paths.txt $(DRILL_DIR)/paths_before/touched_paths.txt

drill_signoff: drill
	signoff run signoff/$(DESIGN)_drill.toml --only frozen --out $(DRILL_DIR)/signoff -j $(THREADS)

# The stage must stop on a line that can't be read, a pin that the layout lacks, an input left floating, a spare
# of another function, a new net whose name is taken, the drill's edit list with one input of its spare left open
# and an untouched net that moved. The last takes a base DEF with one segment of its first routed net removed, which
# the stage sees as a move both times it routes.
METAL_ECO_FAULT_DIR := $(DRILL_DIR)/fault
run_metal_eco_fault = RESULT_DIR=$(METAL_ECO_FAULT_DIR)/$(1) INPUT_DB=$(SIGNED_DIR)/6_final.odb \
  BASE_DEF=$(if $(3),$(3),$(SIGNED_DIR)/6_final.def) EDITS=$(METAL_ECO_FAULT_DIR)/$(1).eco \
  python3 scripts/expect_failure.py --name metal_eco_fault --expect '^eco: FAIL, $(2)' --log $(METAL_ECO_FAULT_DIR)/$(1).log \
  -- $(RUN_LAYOUT) flow/metal_eco.tcl

metal_eco_fault: $(SIGNED_DIR)/6_final.odb $(METAL_ECO_SCRIPTS) $(DRILL_EDITS)
	@mkdir -p $(METAL_ECO_FAULT_DIR)
	@echo 'swap u_cfg_regs.u_revision.g_bit[0].u_bit.u_low/L' > $(METAL_ECO_FAULT_DIR)/unreadable.eco
	@$(call run_metal_eco_fault,unreadable,line 1 of unreadable.eco can.t be read)
	@echo 'disconnect u_cfg_regs.u_revision.g_bit[0].u_bit.u_low/Q' > $(METAL_ECO_FAULT_DIR)/missing_pin.eco
	@$(call run_metal_eco_fault,missing_pin,line 1 of missing_pin.eco: instance .* has no signal pin Q)
	@echo 'disconnect spare_00_nand2/A' > $(METAL_ECO_FAULT_DIR)/floating.eco
	@$(call run_metal_eco_fault,floating,the edits leave input spare_00_nand2/A floating)
	@echo 'replace spare_00_nand2 spare_00_nor2' > $(METAL_ECO_FAULT_DIR)/function.eco
	@$(call run_metal_eco_fault,function,line 1 of function.eco: spare_00_nand2 .* and spare_00_nor2 .* differ in function)
	@echo 'net cfg_req' > $(METAL_ECO_FAULT_DIR)/net_taken.eco
	@$(call run_metal_eco_fault,net_taken,line 1 of net_taken.eco: net cfg_req exists already)
	@{ cat $(DRILL_EDITS); echo 'disconnect $(DRILL_OPEN_INPUT)'; } > $(METAL_ECO_FAULT_DIR)/drill_open_input.eco
	@$(call run_metal_eco_fault,drill_open_input,the edits leave input $(DRILL_OPEN_INPUT) floating)
	@awk '/^NETS / { nets = 1 } nets && !cut && /^ +NEW / { cut = 1; next } { print }' $(SIGNED_DIR)/6_final.def \
	  > $(METAL_ECO_FAULT_DIR)/segment_cut.def
	@cp $(DRILL_EDITS) $(METAL_ECO_FAULT_DIR)/moved.eco
	@$(call run_metal_eco_fault,moved,1 untouched nets moved all the same,$(METAL_ECO_FAULT_DIR)/segment_cut.def)
	@rm -f $(METAL_ECO_FAULT_DIR)/segment_cut.def

# The layer comparison must find no difference between two copies of the base's GDS, and one shape on GATE once a
# box is added to the copy's top cell
gds_layer_diff_fault: $(SIGNED_DIR)/6_final.gds scripts/gds_layer_diff.py
	@mkdir -p $(METAL_ECO_FAULT_DIR)
	@cp $< $(METAL_ECO_FAULT_DIR)/copy.gds
	@$(PYTHON_EXE) scripts/gds_layer_diff.py --tech $(LAYER_MAP) $< $(METAL_ECO_FAULT_DIR)/copy.gds \
	  > $(METAL_ECO_FAULT_DIR)/copy.log || { cat $(METAL_ECO_FAULT_DIR)/copy.log; exit 1; }
	@grep '^gds_layers: PASS, 0 of [0-9]* layers differ$$' $(METAL_ECO_FAULT_DIR)/copy.log
	@$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.top_cell().shapes(layout.layer(7, 0)).insert(db.Box(10000, 10000, 10100, 10400)); layout.write(sys.argv[1])' \
	  $(METAL_ECO_FAULT_DIR)/copy.gds
	@python3 scripts/expect_failure.py --name $@ --expect '^gds_layers: FAIL, 1 layers differ that may not: GATE \(1\)' \
	  --log $(METAL_ECO_FAULT_DIR)/damaged.log -- $(PYTHON_EXE) scripts/gds_layer_diff.py --tech $(LAYER_MAP) \
	  $(METAL_LAYERS) $< $(METAL_ECO_FAULT_DIR)/copy.gds
	@rm -f $(METAL_ECO_FAULT_DIR)/copy.gds
