# Metal-only ECOs and the drill

METAL_ECO_SCRIPTS := flow/open.tcl flow/settings.tcl flow/metal_eco.tcl flow/marker_count.tcl
METAL_ECO_PATH_SCRIPTS := flow/open.tcl flow/settings.tcl flow/modes.tcl flow/metal_eco_paths.tcl $(FUNC_SDC) $(SHIFT_SDC)

# A metal-only change may touch wires and vias from M1 up, and nothing below
METAL_LAYERS := --allow 'M[1-9]*' --allow 'V[1-9]*'

# A metal-only ECO, given its folder, the folder of the base's final outputs, the edits and, where wanted, 1 to route
# with blockages beside the fixed clock wires: the edited and re-routed database, then the final outputs, the layer
# comparison, the pictures and the paths through the touched nets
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

# Release 1.5: STATUS[3] CU_STALL and REVISION 0x01 on the base's final layout
$(eval $(call metal_eco,$(METAL_DIR),$(ECO_DIR)/final,$(METAL_EDITS)))

# The fourth route tried for the clock spacing of release 1.5's re-routed wires: the same edits, routed with blockages
# beside the fixed clock wires. It keeps the spacing, but net8788 takes a detour, so the release is routed without
# them (record 23).
KEEPOUT_DIR := $(BUILD)/metal_01_keepout
$(eval $(call metal_eco,$(KEEPOUT_DIR),$(ECO_DIR)/final,$(METAL_EDITS),1))

.PHONY: metal_keepout
metal_keepout: $(KEEPOUT_DIR)/6_final.gds $(KEEPOUT_DIR)/layers.txt $(KEEPOUT_DIR)/paths/touched_paths.txt
	@python3 scripts/ndr_spacing.py --def $(KEEPOUT_DIR)/6_final.def --nets $(KEEPOUT_DIR)/metal_eco/rerouted_nets.txt \
	  --tech $(TECH_LEF) --report $(KEEPOUT_DIR)/ndr_spacing_pairs.txt
	@grep slow_setup_worst_ps $(KEEPOUT_DIR)/timing.txt

# Synthesis of the shipping RTL, which sign-off compares the metal revision's final netlist with
$(METAL_DIR)/synth/inputs.sha256: FORCE
	@python3 scripts/stamp.py $@ --word LANES=$(LANES) $(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) $(KIT_VIEWS)

$(METAL_DIR)/synth/$(DESIGN).v: $(METAL_DIR)/synth/inputs.sha256
	@RESULT_DIR=$(@D) TOP=$(DESIGN) RTL_FILES="$(RTL)" PARAMETERS="LANES=$(LANES)" \
	  scripts/run_stage.sh synth $(@D)/synth.log $(RUN_SYNTHESIS)
	@python3 scripts/check_log.py $(@D)/synth.log $(SYNTH_LOG_FAULTS)

# The drill: REVISION set to 0x01 and one gate moved onto a spare, on the base's final layout and release 1.4's RTL
DRILL_DIR := $(BUILD)/drill
DRILL_EDITS := eco/drill.eco
DRILL_RTL := $(patsubst base/rtl/revision.sv,eco/drill/revision.sv,$(BASE_RTL))
DRILL_CHECKS := frozen,rtl,equiv,structure,routing,antenna,drc,lvs,parasitics,slack,electrical,clocks
$(eval $(call metal_eco,$(DRILL_DIR),$(ECO_DIR)/final,$(DRILL_EDITS)))

.PHONY: drill drill_signoff metal_eco_fault gds_layer_diff_fault ndr_spacing_fault check_eco_spacing
drill: $(DRILL_DIR)/6_final.gds $(DRILL_DIR)/layers.txt $(DRILL_DIR)/metal_eco.png $(DRILL_DIR)/paths/touched_paths.txt

# Synthesis of the RTL with the drill's revision field, which sign-off compares the final netlist with
$(DRILL_DIR)/synth/inputs.sha256: FORCE
	@python3 scripts/stamp.py $@ --word LANES=$(LANES) $(DRILL_RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) $(KIT_VIEWS)

$(DRILL_DIR)/synth/$(DESIGN).v: $(DRILL_DIR)/synth/inputs.sha256
	@test -n "$(filter base/rtl/revision.sv,$(BASE_RTL))" || { echo "drill: FAIL, there is no base/rtl/revision.sv to replace"; exit 1; }
	@RESULT_DIR=$(@D) TOP=$(DESIGN) RTL_FILES="$(DRILL_RTL)" PARAMETERS="LANES=$(LANES)" \
	  scripts/run_stage.sh synth $(@D)/synth.log $(RUN_SYNTHESIS)
	@python3 scripts/check_log.py $(@D)/synth.log $(SYNTH_LOG_FAULTS)

# Design record with release 1.4's RTL and the drill's revision field
DRILL_SOURCES := $(filter-out rtl/revision.sv,$(patsubst base/%,%,$(filter base/%,$(BASE_RTL))))
$(DRILL_DIR)/design.json: design.json
	@mkdir -p $(@D)
	@for file in rtl/revision.sv $(DRILL_SOURCES); do \
	  grep -q "\"$$file\"" $< || { echo "drill: FAIL, $< does not list $$file"; exit 1; }; \
	done
	@sed -e 's|"rtl/revision.sv"|"eco/drill/revision.sv"|' $(foreach file,$(DRILL_SOURCES),-e 's|"$(file)"|"base/$(file)"|') $< > $@

drill_signoff: drill $(DRILL_DIR)/synth/$(DESIGN).v $(DRILL_DIR)/design.json
	signoff run signoff/$(DESIGN)_drill.toml --only $(DRILL_CHECKS) --out $(DRILL_DIR)/signoff -j $(THREADS)

# The stage must stop on a line that can't be read, a pin that the layout lacks, an input left floating, a spare
# of another function, a new net whose name is taken, release 1.5's edit list with one input left open and an
# untouched net that moved. The last takes a base DEF with one segment of its first routed
# net removed, which the stage sees as a move both times it routes.
METAL_ECO_FAULT_DIR := $(DRILL_DIR)/fault
run_metal_eco_fault = RESULT_DIR=$(METAL_ECO_FAULT_DIR)/$(1) INPUT_DB=$(ECO_DIR)/final/6_final.odb \
  BASE_DEF=$(if $(3),$(3),$(ECO_DIR)/final/6_final.def) EDITS=$(METAL_ECO_FAULT_DIR)/$(1).eco \
  python3 scripts/expect_failure.py --name metal_eco_fault --expect '^eco: FAIL, $(2)' --log $(METAL_ECO_FAULT_DIR)/$(1).log \
  -- $(RUN_LAYOUT) flow/metal_eco.tcl

metal_eco_fault: $(ECO_DIR)/final/6_final.odb $(METAL_ECO_SCRIPTS) $(METAL_EDITS)
	@mkdir -p $(METAL_ECO_FAULT_DIR)
	@echo 'swap u_cfg_regs.u_revision.g_bit[0].u_bit.u_low/L' > $(METAL_ECO_FAULT_DIR)/unreadable.eco
	@$(call run_metal_eco_fault,unreadable,line 1 of unreadable.eco can.t be read)
	@echo 'disconnect u_cfg_regs.u_revision.g_bit[0].u_bit.u_low/Q' > $(METAL_ECO_FAULT_DIR)/missing_pin.eco
	@$(call run_metal_eco_fault,missing_pin,line 1 of missing_pin.eco: instance .* has no signal pin Q)
	@echo 'disconnect spare_00_nand2/A' > $(METAL_ECO_FAULT_DIR)/floating.eco
	@$(call run_metal_eco_fault,floating,the edits leave input spare_00_nand2/A floating)
	@echo 'replace spare_00_nand2 spare_00_nor2' > $(METAL_ECO_FAULT_DIR)/function.eco
	@$(call run_metal_eco_fault,function,line 1 of function.eco: spare_00_nand2 .* and spare_00_nor2 .* differ in function)
	@echo 'net net8788' > $(METAL_ECO_FAULT_DIR)/net_taken.eco
	@$(call run_metal_eco_fault,net_taken,line 1 of net_taken.eco: net net8788 exists already)
	@grep -v '^connect spare_30_ao32/A3 ' $(METAL_EDITS) > $(METAL_ECO_FAULT_DIR)/release_open_input.eco
	@$(call run_metal_eco_fault,release_open_input,the edits leave input spare_30_ao32/A3 floating)
	@awk '/^NETS / { nets = 1 } nets && !cut && /^ +NEW / { cut = 1; next } { print }' $(ECO_DIR)/final/6_final.def \
	  > $(METAL_ECO_FAULT_DIR)/segment_cut.def
	@cp $(DRILL_EDITS) $(METAL_ECO_FAULT_DIR)/moved.eco
	@$(call run_metal_eco_fault,moved,1 untouched nets moved all the same,$(METAL_ECO_FAULT_DIR)/segment_cut.def)
	@rm -f $(METAL_ECO_FAULT_DIR)/segment_cut.def

# Spacing of the revision's re-routed nets to the clock wires, which misses (signoff/pending, eco_clock_spacing)
check_eco_spacing: $(METAL_DIR)/ndr_spacing.txt

# The spacing check must pass on the base's own routes of five nets that the revision touches, and fail on them once
# the clock tree's rule asks ten times its spacing
SPACING_FAULT_NETS := net8788 net2631 net3797 net8712 _3493_
ndr_spacing_fault: $(ECO_DIR)/final/6_final.odb scripts/ndr_spacing.py
	@mkdir -p $(METAL_ECO_FAULT_DIR)
	@printf '%s\n' $(SPACING_FAULT_NETS) > $(METAL_ECO_FAULT_DIR)/base_nets.txt
	@python3 scripts/ndr_spacing.py --def $(ECO_DIR)/final/6_final.def --nets $(METAL_ECO_FAULT_DIR)/base_nets.txt \
	  --tech $(TECH_LEF) | tee $(METAL_ECO_FAULT_DIR)/base_rule.log | grep -q '^ndr_spacing: PASS' \
	  || { cat $(METAL_ECO_FAULT_DIR)/base_rule.log; exit 1; }
	@sed '/^NONDEFAULTRULES/,/^END NONDEFAULTRULES/ s/SPACING \([0-9]*\)/SPACING \10/' $(ECO_DIR)/final/6_final.def \
	  > $(METAL_ECO_FAULT_DIR)/wide_rule.def
	@python3 scripts/expect_failure.py --name $@ --expect '^ndr_spacing: FAIL, [0-9]+ wire pairs closer than their rule' \
	  --log $(METAL_ECO_FAULT_DIR)/wide_rule.log -- python3 scripts/ndr_spacing.py --def $(METAL_ECO_FAULT_DIR)/wide_rule.def \
	  --nets $(METAL_ECO_FAULT_DIR)/base_nets.txt --tech $(TECH_LEF)
	@rm -f $(METAL_ECO_FAULT_DIR)/wide_rule.def

# The layer comparison must find no difference between two copies of the base's GDS, and one shape on GATE once a
# box is added to the copy's top cell
gds_layer_diff_fault: $(ECO_DIR)/final/6_final.gds scripts/gds_layer_diff.py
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
