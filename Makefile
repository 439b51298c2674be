# Tomah-ME build

DESIGN := tomah_me
LANES ?= 10
THREADS ?= 8
BUILD := build/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_DIR ?= /opt/signoff

# Kit views, slow corner, RVT first
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT_DIR)/lib/NLDM
KIT_LEF := $(KIT_DIR)/lef
FLAVOURS := RVT LVT SLVT
CELL_LIBS := $(foreach flavour,$(FLAVOURS), \
  $(KIT_LIB)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz)
MACROS := fakeram_256x128 fakeram7_256x32 fakeram7_128x64
MACRO_LIBS := $(MACROS:%=$(KIT_LIB)/%.lib)
TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS := $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(MACROS:%=$(KIT_LEF)/%.lef)
KIT_VIEWS := $(CELL_LIBS) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Fast corner for hold, with the same macro views
FAST_CELL_LIBS := $(foreach flavour,$(FLAVOURS), \
  $(KIT_LIB)/asap7sc7p5t_AO_$(flavour)_FF_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(flavour)_FF_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(flavour)_FF_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(flavour)_FF_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(flavour)_FF_nldm_211120.lib.gz)
CORNER_VIEWS := $(KIT_VIEWS) $(FAST_CELL_LIBS) $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules
KIT_GDS := $(foreach flavour,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
LAYER_MAP := $(KIT_DIR)/KLayout/asap7.lyt
export KIT_DIR CELL_LIBS FAST_CELL_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS THREADS SIGNOFF_DIR

# Design sources and constraints
RTL := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
export FUNC_SDC SHIFT_SDC

include tools/tools.mk

# Pictures come from OpenROAD's viewer without a display, because the layout tool draws none
RUN_PICTURE = env QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -gui

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
ECO_DIR := $(BUILD)/eco
FLOORPLAN_SCRIPTS := flow/open.tcl flow/settings.tcl flow/floorplan.tcl flow/tracks.tcl flow/power_grid.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/open.tcl flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl
CTS_SCRIPTS := flow/open.tcl flow/settings.tcl flow/cts.tcl flow/modes.tcl flow/clock_report.tcl flow/timing_report.tcl tools/tools.mk
ROUTE_SCRIPTS := flow/open.tcl flow/settings.tcl flow/route.tcl flow/modes.tcl flow/timing_report.tcl flow/marker_count.tcl
ECO_SCRIPTS := flow/open.tcl flow/settings.tcl flow/eco.tcl flow/modes.tcl flow/timing_report.tcl flow/marker_count.tcl
FINAL_SCRIPTS := flow/open.tcl flow/settings.tcl flow/final.tcl flow/modes.tcl flow/clock_report.tcl flow/timing_report.tcl flow/marker_count.tcl
VIEW_SCRIPTS := flow/open.tcl flow/settings.tcl flow/views.tcl

.PHONY: all synth floorplan place cts route final eco views picture paths check_layout check_layout_fault clean FORCE
.DELETE_ON_ERROR:
all: check_layout
synth: $(SYNTH_DIR)/$(DESIGN).v
floorplan: $(FLOORPLAN_DIR)/2_floorplan.odb
place: $(PLACE_DIR)/3_place.odb
cts: $(CTS_DIR)/4_cts.odb
route: $(ROUTE_DIR)/5_route.odb
final: $(FINAL_DIR)/6_final.odb $(FINAL_DIR)/6_final.gds views
eco: $(ECO_DIR)/final/6_final.odb $(ECO_DIR)/final/6_final.gds $(ECO_DIR)/final/views/$(DESIGN).lef picture
views: $(FINAL_DIR)/views/$(DESIGN).lef
picture: $(ECO_DIR)/final/layout.png

# Each stage reruns only when the stamp of its inputs' content changes
$(SYNTH_DIR)/inputs.sha256: FORCE
	@python3 scripts/stamp.py $@ --word LANES=$(LANES) $(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) $(KIT_VIEWS)

$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_DIR)/$(DESIGN).v FORCE
	@python3 scripts/stamp.py $@ $< $(FUNC_SDC) $(FLOORPLAN_SCRIPTS) $(KIT_VIEWS)

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/2_floorplan.odb FORCE
	@python3 scripts/stamp.py $@ $< $(FUNC_SDC) $(PLACE_SCRIPTS) $(KIT_VIEWS)

# Synthesis
$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs.sha256
	@RESULT_DIR=$(SYNTH_DIR) TOP=$(DESIGN) RTL_FILES="$(RTL)" PARAMETERS="LANES=$(LANES)" \
	  scripts/run_stage.sh synth $(SYNTH_DIR)/synth.log $(RUN_SYNTHESIS)
	@python3 scripts/check_log.py $(SYNTH_DIR)/synth.log $(SYNTH_LOG_FAULTS)

# Floorplan, power grid and scan flops
$(FLOORPLAN_DIR)/2_floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha256
	@RESULT_DIR=$(FLOORPLAN_DIR) NETLIST=$(SYNTH_DIR)/$(DESIGN).v \
	  scripts/run_stage.sh floorplan $(FLOORPLAN_DIR)/floorplan.log $(RUN_LAYOUT) flow/floorplan.tcl
	@python3 scripts/check_log.py $(FLOORPLAN_DIR)/floorplan.log $(LAYOUT_LOG_FAULTS)

# Placement, scan chains and repair
$(PLACE_DIR)/3_place.odb: $(PLACE_DIR)/inputs.sha256
	@RESULT_DIR=$(PLACE_DIR) INPUT_DB=$(FLOORPLAN_DIR)/2_floorplan.odb \
	  scripts/run_stage.sh place $(PLACE_DIR)/place.log $(RUN_LAYOUT) flow/place.tcl
	@python3 scripts/check_log.py $(PLACE_DIR)/place.log $(LAYOUT_LOG_FAULTS)

# Clock tree, its repair and its report
$(CTS_DIR)/inputs.sha256: $(PLACE_DIR)/3_place.odb FORCE
	@python3 scripts/stamp.py $@ $< $(FUNC_SDC) $(SHIFT_SDC) $(CTS_SCRIPTS) $(CORNER_VIEWS)

$(CTS_DIR)/4_cts.odb: $(CTS_DIR)/inputs.sha256
	@RESULT_DIR=$(CTS_DIR) INPUT_DB=$(PLACE_DIR)/3_place.odb \
	  scripts/run_stage.sh cts $(CTS_DIR)/cts.log $(RUN_LAYOUT) flow/cts.tcl
	@python3 scripts/check_log.py $(CTS_DIR)/cts.log $(LAYOUT_LOG_FAULTS)

# Global and detailed routing, repair and fill
$(ROUTE_DIR)/inputs.sha256: $(CTS_DIR)/4_cts.odb FORCE
	@python3 scripts/stamp.py $@ $< $(FUNC_SDC) $(SHIFT_SDC) $(ROUTE_SCRIPTS) $(CORNER_VIEWS)

$(ROUTE_DIR)/5_route.odb: $(ROUTE_DIR)/inputs.sha256
	@RESULT_DIR=$(ROUTE_DIR) INPUT_DB=$(CTS_DIR)/4_cts.odb \
	  scripts/run_stage.sh route $(ROUTE_DIR)/route.log $(RUN_LAYOUT) flow/route.tcl
	@python3 scripts/check_log.py $(ROUTE_DIR)/route.log $(LAYOUT_LOG_FAULTS)

# Repair of the last violations on the routed database
$(ECO_DIR)/inputs.sha256: $(ROUTE_DIR)/5_route.odb FORCE
	@python3 scripts/stamp.py $@ $< $(FUNC_SDC) $(SHIFT_SDC) $(ECO_SCRIPTS) $(CORNER_VIEWS)

$(ECO_DIR)/5_eco.odb: $(ECO_DIR)/inputs.sha256
	@RESULT_DIR=$(ECO_DIR) INPUT_DB=$(ROUTE_DIR)/5_route.odb \
	  scripts/run_stage.sh eco $(ECO_DIR)/eco.log $(RUN_LAYOUT) flow/eco.tcl
	@python3 scripts/check_log.py $(ECO_DIR)/eco.log $(LAYOUT_LOG_FAULTS)

# Final outputs of a routed database, given its folder and the database: parasitics, netlists, DEF, GDS and views
define final_outputs
$(1)/inputs.sha256: $(2) FORCE
	@python3 scripts/stamp.py $$@ $$< $(FUNC_SDC) $(SHIFT_SDC) $(FINAL_SCRIPTS) $(CORNER_VIEWS)

$(1)/6_final.odb: $(1)/inputs.sha256
	@RESULT_DIR=$(1) INPUT_DB=$(2) \
	  scripts/run_stage.sh final $(1)/final.log $$(RUN_LAYOUT) flow/final.tcl
	@python3 scripts/check_log.py $(1)/final.log $$(LAYOUT_LOG_FAULTS)

$(1)/6_final.gds: $(1)/6_final.odb scripts/merge_gds.py $(KIT_GDS) $(LAYER_MAP)
	@python3 scripts/merge_gds.py --def $(1)/6_final.def --tech $(LAYER_MAP) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(KIT_GDS) --out $$@

$(1)/views/$(DESIGN).lef: $(1)/6_final.odb $(VIEW_SCRIPTS)
	@for corner in slow fast; do \
	  RESULT_DIR=$(1)/views INPUT_DB=$(1)/6_final.odb SPEF=$(1)/$(DESIGN)_$$$${corner}.spef CORNER=$$$$corner \
	    scripts/run_stage.sh views $(1)/views/views_$$$$corner.log $$(RUN_LAYOUT) flow/views.tcl || exit 1; \
	  python3 scripts/check_log.py $(1)/views/views_$$$$corner.log $$(LAYOUT_LOG_FAULTS) || exit 1; \
	done
	@cp $(FUNC_SDC) $(1)/views/$(DESIGN)_func.sdc
	@cp $(SHIFT_SDC) $(1)/views/$(DESIGN)_shift.sdc
endef
$(eval $(call final_outputs,$(FINAL_DIR),$(ROUTE_DIR)/5_route.odb))
$(eval $(call final_outputs,$(ECO_DIR)/final,$(ECO_DIR)/5_eco.odb))

# Worst setup paths at SS and hold paths at FF of the final layout, by class
PATHS_DIR := $(ECO_DIR)/final/paths
paths: $(PATHS_DIR)/hold_classes_fast.rpt
$(PATHS_DIR)/hold_classes_fast.rpt: $(ECO_DIR)/final/6_final.odb flow/path_classes.tcl
	@for check in setup:slow hold:fast; do \
	  corner=$${check#*:}; \
	  RESULT_DIR=$(PATHS_DIR) INPUT_DB=$(ECO_DIR)/final/6_final.odb SPEF=$(ECO_DIR)/final/$(DESIGN)_$$corner.spef \
	    CORNER=$$corner CHECK=$${check%:*} \
	    scripts/run_stage.sh paths $(PATHS_DIR)/paths_$$corner.log $(RUN_LAYOUT) flow/path_classes.tcl || exit 1; \
	  python3 scripts/check_log.py $(PATHS_DIR)/paths_$$corner.log $(LAYOUT_LOG_FAULTS) || exit 1; \
	done

# Pictures of the signed layout, a small one for the README and a large one
$(ECO_DIR)/final/layout.png: $(ECO_DIR)/final/6_final.odb flow/picture.tcl
	@RESULT_DIR=$(ECO_DIR)/final DEF=$(ECO_DIR)/final/6_final.def \
	  scripts/run_stage.sh picture $(ECO_DIR)/final/picture.log $(RUN_PICTURE) flow/picture.tcl
	@test -s $(ECO_DIR)/final/layout.png -a -s $(ECO_DIR)/final/layout_large.png

# Floorplan and scan targets of the placed design
check_layout: $(PLACE_DIR)/3_place.odb
	@python3 scripts/check_layout.py --def $(PLACE_DIR)/3_place.def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --settings flow/settings.tcl --floorplan $(FLOORPLAN_DIR)/floorplan.rpt --zones $(FLOORPLAN_DIR)/zones.rpt \
	  --limits signoff/$(DESIGN).limits.toml

# The layout check must fail on a placed design with one pin moved to the wrong edge
check_layout_fault: $(PLACE_DIR)/3_place.odb
	@python3 scripts/move_pin.py $(PLACE_DIR)/3_place.def $(BUILD)/fault/moved_pin.def mv_tvalid south
	@if python3 scripts/check_layout.py --def $(BUILD)/fault/moved_pin.def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --settings flow/settings.tcl --floorplan $(FLOORPLAN_DIR)/floorplan.rpt --zones $(FLOORPLAN_DIR)/zones.rpt \
	  --limits signoff/$(DESIGN).limits.toml; then echo "check_layout_fault: FAIL, the moved pin passed"; exit 1; \
	  else echo "check_layout_fault: PASS, the moved pin was caught"; fi

clean:
	rm -rf $(BUILD)

FORCE:

include tools/equivalence.mk
include scripts/checks.mk

# Sign-off
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff signoff_sources signoff_early ci
signoff: $(ECO_DIR)/final/6_final.gds $(ECO_DIR)/final/views/$(DESIGN).lef $(ECO_DIR)/final/layout.png
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full -j $(THREADS)
	$(MAKE) checks CHECK_STAGE=final

# Sources alone: lock, design, bench, coverage and mutants
signoff_sources:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/sources -j $(THREADS)

# Constraints and taps on the placed design
signoff_early: $(PLACE_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/3_place.def --out $(SIGNOFF_OUT)/early -j $(THREADS)

# Continuous integration, 18 steps that need no routing: the sources, the flow through placement, equivalence,
# the lane registers' proof, early sign-off, the layout check and the own checks, each with its fault where it has one
ci: signoff_sources place equivalence equivalence_lanes equivalence_lanes_fault signoff_early check_layout check_layout_fault
	$(MAKE) check_clock_gating check_slvt check_scan_shift check_four_state check_gate_activity
	$(MAKE) check_clock_gating_fault check_slvt_fault check_scan_shift_fault check_four_state_fault check_gate_activity_fault
	@echo "ci: 18 passed, 0 failed"
