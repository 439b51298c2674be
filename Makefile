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

# Routed wires are extracted by OpenROAD from the DEF, because the layout tool's extraction leaves out the resistance
# of the via cuts, which made hold at the bank inputs look 3 ps better than sign-off's
RUN_EXTRACTION = openroad -no_splash -threads $(THREADS) -exit
EXTRACTION_LOG_FAULTS := '^\[ERROR' '^\[WARNING' '^Error'

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
ECO_DIR := $(BUILD)/eco

# The routed and repaired base is signed off and handed off
SIGNED_DIR := $(ECO_DIR)/final

# Every signal pin stands where release 1.5 has it
PIN_LIST := flow/pins.txt
FLOORPLAN_SCRIPTS := flow/open.tcl flow/settings.tcl flow/floorplan.tcl flow/tracks.tcl flow/power_grid.tcl flow/scan_swap.tcl \
  flow/spares.tcl
PLACE_SCRIPTS := flow/open.tcl flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl flow/scan_common.tcl flow/scan_enable_tree.tcl \
  flow/spares.tcl
CTS_SCRIPTS := flow/open.tcl flow/settings.tcl flow/cts.tcl flow/scan_order.tcl flow/scan_common.tcl flow/hold_repair.tcl \
  flow/modes.tcl flow/clock_report.tcl flow/timing_report.tcl tools/tools.mk
ROUTE_SCRIPTS := flow/open.tcl flow/settings.tcl flow/route.tcl flow/modes.tcl flow/timing_report.tcl flow/marker_count.tcl
ECO_SCRIPTS := flow/open.tcl flow/settings.tcl flow/eco.tcl flow/extract.tcl flow/hold_repair.tcl flow/modes.tcl \
  flow/timing_report.tcl flow/marker_count.tcl
FINAL_SCRIPTS := flow/open.tcl flow/settings.tcl flow/final.tcl flow/extract.tcl flow/final_timing.tcl flow/modes.tcl \
  flow/clock_report.tcl flow/timing_report.tcl flow/marker_count.tcl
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
eco: $(SIGNED_DIR)/6_final.odb $(SIGNED_DIR)/6_final.gds $(SIGNED_DIR)/views/$(DESIGN).lef picture
views: $(FINAL_DIR)/views/$(DESIGN).lef
picture: $(SIGNED_DIR)/layout.png

# Each stage reruns only when the stamp of its inputs' content changes
$(SYNTH_DIR)/inputs.sha256: FORCE
	@python3 scripts/stamp.py $@ --word LANES=$(LANES) $(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) $(KIT_VIEWS)

$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_DIR)/$(DESIGN).v FORCE
	@python3 scripts/stamp.py $@ $< $(FUNC_SDC) $(FLOORPLAN_SCRIPTS) $(PIN_LIST) $(KIT_VIEWS)

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/2_floorplan.odb FORCE
	@python3 scripts/stamp.py $@ $< $(FUNC_SDC) $(PLACE_SCRIPTS) $(KIT_VIEWS)

# Synthesis
$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs.sha256
	@RESULT_DIR=$(SYNTH_DIR) TOP=$(DESIGN) RTL_FILES="$(RTL)" PARAMETERS="LANES=$(LANES)" \
	  scripts/run_stage.sh synth $(SYNTH_DIR)/synth.log $(RUN_SYNTHESIS)
	@python3 scripts/check_log.py $(SYNTH_DIR)/synth.log $(SYNTH_LOG_FAULTS)

# Floorplan, power grid and scan flops
$(FLOORPLAN_DIR)/2_floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha256
	@RESULT_DIR=$(FLOORPLAN_DIR) NETLIST=$(SYNTH_DIR)/$(DESIGN).v PIN_LIST=$(PIN_LIST) \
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

# Each round extracts the last one's result and repairs it, until the extracted wires miss nothing or ECO_ROUNDS have
# repaired. The round after the last repair only times it. The last round's reports stand for the stage, and a round
# that still misses leaves them for the run table.
ECO_ROUNDS := 3
$(ECO_DIR)/5_eco.odb: $(ECO_DIR)/inputs.sha256
	@rm -rf $(ECO_DIR)/round_*; input=$(ROUTE_DIR)/5_route.odb; def=$(ROUTE_DIR)/5_route.def; \
	for round in $$(seq $$(($(ECO_ROUNDS) + 1))); do \
	  folder=$(ECO_DIR)/round_$$round; mkdir -p $$folder; \
	  DEF=$$def SPEF_OUT=$$folder/routed.spef \
	    scripts/run_stage.sh extract $$folder/extract.log $(RUN_EXTRACTION) flow/extract.tcl || exit 1; \
	  python3 scripts/check_log.py $$folder/extract.log $(EXTRACTION_LOG_FAULTS) || exit 1; \
	  RESULT_DIR=$$folder INPUT_DB=$$input SPEF=$$folder/routed.spef ECO_REPAIR=$$(($$round <= $(ECO_ROUNDS))) \
	    scripts/run_stage.sh eco $$folder/eco.log $(RUN_LAYOUT) flow/eco.tcl || exit 1; \
	  python3 scripts/check_log.py $$folder/eco.log $(LAYOUT_LOG_FAULTS) || exit 1; \
	  if [ "$$(cat $$folder/misses.txt)" = 0 ] || [ ! -s $$folder/5_eco.odb ]; then break; fi; \
	  input=$$folder/5_eco.odb; def=$$folder/5_eco.def; \
	done; \
	echo "eco: $$round rounds, result from $$input"; \
	cp $$folder/*.rpt $$folder/*.txt $(ECO_DIR); cp $$def $(ECO_DIR)/5_eco.def; \
	cp $$input $@

# The timing views' output tables stop at 46.08 fF, the first table load past the one at which the outputs' BUFx2
# reaches the 320 ps slew limit at SS (about 42 fF). At their last load, 92.16 fF, the layout tool's earliest outputs at
# FF came out up to 5.3 ps earlier than sign-off's timer gives, because the two take the driver's load differently.
VIEW_LOAD_LIMIT := 46.08

# Final outputs of a routed database, given its folder and the database: parasitics, netlists, DEF, GDS and views
define final_outputs
$(1)/inputs.sha256: $(2) FORCE
	@python3 scripts/stamp.py $$@ $$< $(FUNC_SDC) $(SHIFT_SDC) $(FINAL_SCRIPTS) $(CORNER_VIEWS)

$(1)/6_final.odb: $(1)/inputs.sha256
	@RESULT_DIR=$(1) INPUT_DB=$(2) \
	  scripts/run_stage.sh final $(1)/final.log $$(RUN_LAYOUT) flow/final.tcl
	@python3 scripts/check_log.py $(1)/final.log $$(LAYOUT_LOG_FAULTS)
	@DEF=$(1)/6_final.def SPEF_OUT="$(1)/$(DESIGN)_slow.spef $(1)/$(DESIGN)_fast.spef" \
	  scripts/run_stage.sh extract $(1)/extract.log $$(RUN_EXTRACTION) flow/extract.tcl
	@python3 scripts/check_log.py $(1)/extract.log $$(EXTRACTION_LOG_FAULTS)
	@RESULT_DIR=$(1) INPUT_DB=$(1)/6_final.odb \
	  scripts/run_stage.sh timing $(1)/final_timing.log $$(RUN_LAYOUT) flow/final_timing.tcl
	@python3 scripts/check_log.py $(1)/final_timing.log $$(LAYOUT_LOG_FAULTS)

$(1)/6_final.gds: $(1)/6_final.odb scripts/merge_gds.py $(KIT_GDS) $(LAYER_MAP)
	@python3 scripts/merge_gds.py --def $(1)/6_final.def --tech $(LAYER_MAP) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(KIT_GDS) --out $$@

# Each mode's timing view at each corner comes from a session of its own, and then takes the derates that its writer
# leaves out. The abstract comes with the functional view at SS.
$(1)/views/$(DESIGN).lef: $(1)/6_final.odb $(VIEW_SCRIPTS) scripts/derate_view.py tools/tools.mk $(FUNC_SDC) $(SHIFT_SDC)
	@for mode in func shift; do for corner in slow fast; do \
	  case $$$$mode in \
	    func) view=$(DESIGN)_$$$$corner; sdc=$(FUNC_SDC);; \
	    *) view=$(DESIGN)_$$$${mode}_$$$$corner; sdc=$(SHIFT_SDC);; \
	  esac; \
	  case $$$$corner in slow) library=$(firstword $(CELL_LIBS));; *) library=$(firstword $(FAST_CELL_LIBS));; esac; \
	  RESULT_DIR=$(1)/views INPUT_DB=$(1)/6_final.odb SPEF=$(1)/$(DESIGN)_$$$${corner}.spef CORNER=$$$$corner MODE=$$$$mode \
	    scripts/run_stage.sh views $(1)/views/views_$$$${mode}_$$$$corner.log $$(RUN_LAYOUT) flow/views.tcl || exit 1; \
	  python3 scripts/check_log.py $(1)/views/views_$$$${mode}_$$$$corner.log $$(LAYOUT_LOG_FAULTS) || exit 1; \
	  python3 scripts/derate_view.py --derated $(1)/views/$$$${view}_derated.lib --undrated $(1)/views/$$$${view}_undrated.lib \
	    --figures $(1)/views/$$$${view}_figures.txt --sdc $$$$sdc --library $$$$library --load-limit $(VIEW_LOAD_LIMIT) \
	    --out $(1)/views/$$$$view.lib || exit 1; \
	done; done
endef
$(eval $(call final_outputs,$(FINAL_DIR),$(ROUTE_DIR)/5_route.odb))
$(eval $(call final_outputs,$(ECO_DIR)/final,$(ECO_DIR)/5_eco.odb))

# Worst setup paths at SS and hold paths at FF of the final layout, by class
PATHS_DIR := $(SIGNED_DIR)/paths
paths: $(PATHS_DIR)/hold_classes_fast.rpt
$(PATHS_DIR)/hold_classes_fast.rpt: $(SIGNED_DIR)/6_final.odb flow/path_classes.tcl
	@for check in setup:slow hold:fast; do \
	  corner=$${check#*:}; \
	  RESULT_DIR=$(PATHS_DIR) INPUT_DB=$(SIGNED_DIR)/6_final.odb SPEF=$(SIGNED_DIR)/$(DESIGN)_$$corner.spef \
	    CORNER=$$corner CHECK=$${check%:*} \
	    scripts/run_stage.sh paths $(PATHS_DIR)/paths_$$corner.log $(RUN_LAYOUT) flow/path_classes.tcl || exit 1; \
	  python3 scripts/check_log.py $(PATHS_DIR)/paths_$$corner.log $(LAYOUT_LOG_FAULTS) || exit 1; \
	done

# Clock tree by level at SS and FF, and the worst hold paths to sampled endpoints at FF, of the final layout
ANALYSIS_DIR := $(BUILD)/analysis
HOLD_SAMPLES ?= $(ANALYSIS_DIR)/hold_samples.txt
FINAL_SPEFS := $(SIGNED_DIR)/$(DESIGN)_slow.spef $(SIGNED_DIR)/$(DESIGN)_fast.spef
.PHONY: clock_tree clock_tree_fault hold_paths hold_paths_fault
clock_tree: $(ANALYSIS_DIR)/clock_tree_fast.rpt
hold_paths: $(ANALYSIS_DIR)/hold_paths_fast.rpt

# The final stage writes the parasitics beside its database
$(FINAL_SPEFS): $(SIGNED_DIR)/6_final.odb
	@test -s $@ || { echo "analysis: FAIL, no parasitics $@"; exit 1; }

$(ANALYSIS_DIR)/clock_tree_fast.rpt: $(SIGNED_DIR)/6_final.odb $(FINAL_SPEFS) flow/clock_tree_report.tcl flow/clock_report.tcl \
  flow/open.tcl flow/settings.tcl $(FUNC_SDC)
	@for corner in slow fast; do \
	  RESULT_DIR=$(ANALYSIS_DIR) INPUT_DB=$(SIGNED_DIR)/6_final.odb SPEF=$(SIGNED_DIR)/$(DESIGN)_$$corner.spef CORNER=$$corner \
	    scripts/run_stage.sh clock_tree $(ANALYSIS_DIR)/clock_tree_$$corner.log $(RUN_LAYOUT) flow/clock_tree_report.tcl || exit 1; \
	  python3 scripts/check_log.py $(ANALYSIS_DIR)/clock_tree_$$corner.log $(LAYOUT_LOG_FAULTS) || exit 1; \
	done

$(ANALYSIS_DIR)/hold_paths_fast.rpt: $(SIGNED_DIR)/6_final.odb $(SIGNED_DIR)/$(DESIGN)_fast.spef $(HOLD_SAMPLES) \
  flow/hold_paths.tcl flow/open.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC)
	@RESULT_DIR=$(ANALYSIS_DIR) INPUT_DB=$(SIGNED_DIR)/6_final.odb SPEF=$(SIGNED_DIR)/$(DESIGN)_fast.spef CORNER=fast \
	  HOLD_SAMPLES=$(HOLD_SAMPLES) scripts/run_stage.sh hold_paths $(ANALYSIS_DIR)/hold_paths_fast.log $(RUN_LAYOUT) flow/hold_paths.tcl
	@python3 scripts/check_log.py $(ANALYSIS_DIR)/hold_paths_fast.log $(LAYOUT_LOG_FAULTS)

# The clock tree report must fail on a register clock pin behind an inverter
ANALYSIS_FAULT_DIR := $(ANALYSIS_DIR)/fault
clock_tree_fault: $(SIGNED_DIR)/6_final.odb $(SIGNED_DIR)/$(DESIGN)_slow.spef
	@INPUT_DB=$(SIGNED_DIR)/6_final.odb OUTPUT_DB=$(ANALYSIS_FAULT_DIR)/inverted_clock.odb FAULT_REGISTER='u_cu_merge.cu_tvalid$$_DFF_P_' \
	  scripts/run_stage.sh clock_tree $(ANALYSIS_FAULT_DIR)/inverted_clock_write.log $(RUN_LAYOUT) scripts/clock_fault.tcl
	@RESULT_DIR=$(ANALYSIS_FAULT_DIR) INPUT_DB=$(ANALYSIS_FAULT_DIR)/inverted_clock.odb SPEF=$(SIGNED_DIR)/$(DESIGN)_slow.spef CORNER=slow \
	  python3 scripts/expect_failure.py --name $@ --expect '^clock_tree: FAIL, cannot place clock_fault_inverter' \
	  --log $(ANALYSIS_FAULT_DIR)/inverted_clock.log -- $(RUN_LAYOUT) flow/clock_tree_report.tcl

# The hold paths must fail on a sample line without a pin, and on a sample pin that the layout lacks
hold_paths_fault: $(SIGNED_DIR)/6_final.odb $(SIGNED_DIR)/$(DESIGN)_fast.spef tests/cases/hold_samples.txt
	@mkdir -p $(ANALYSIS_FAULT_DIR)
	@{ cat tests/cases/hold_samples.txt; echo 'scan'; } > $(ANALYSIS_FAULT_DIR)/samples_unreadable.txt
	@{ cat tests/cases/hold_samples.txt; echo 'scan u_cu_merge.cu_tvalid$$_DFF_P_/SX'; } > $(ANALYSIS_FAULT_DIR)/samples_missing_pin.txt
	@RESULT_DIR=$(ANALYSIS_FAULT_DIR) INPUT_DB=$(SIGNED_DIR)/6_final.odb SPEF=$(SIGNED_DIR)/$(DESIGN)_fast.spef CORNER=fast \
	  HOLD_SAMPLES=$(ANALYSIS_FAULT_DIR)/samples_unreadable.txt \
	  python3 scripts/expect_failure.py --name $@ --expect '^hold_paths: FAIL, line [0-9]+ of .* is not a class and an instance pin: scan$$' \
	  --log $(ANALYSIS_FAULT_DIR)/samples_unreadable.log -- $(RUN_LAYOUT) flow/hold_paths.tcl
	@RESULT_DIR=$(ANALYSIS_FAULT_DIR) INPUT_DB=$(SIGNED_DIR)/6_final.odb SPEF=$(SIGNED_DIR)/$(DESIGN)_fast.spef CORNER=fast \
	  HOLD_SAMPLES=$(ANALYSIS_FAULT_DIR)/samples_missing_pin.txt \
	  python3 scripts/expect_failure.py --name $@ --expect '^hold_paths: FAIL, no pin u_cu_merge.cu_tvalid\$$_DFF_P_/SX' \
	  --log $(ANALYSIS_FAULT_DIR)/samples_missing_pin.log -- $(RUN_LAYOUT) flow/hold_paths.tcl

# Pictures of the signed layout, a small one for the README and a large one
$(SIGNED_DIR)/layout.png: $(SIGNED_DIR)/6_final.odb flow/picture.tcl
	@RESULT_DIR=$(SIGNED_DIR) DEF=$(SIGNED_DIR)/6_final.def \
	  scripts/run_stage.sh picture $(SIGNED_DIR)/picture.log $(RUN_PICTURE) flow/picture.tcl
	@test -s $(SIGNED_DIR)/layout.png -a -s $(SIGNED_DIR)/layout_large.png

# Hand-off views of the final layout. The text views that integration reads carry a header naming this target and
# are kept in views/, the GDS, netlist and parasitics stay in the build with their sizes and checksums.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_SOURCE := $(SIGNED_DIR)
HANDOFF_VIEWS := $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN)_shift_slow.lib $(DESIGN)_shift_fast.lib
MODE_CORNERS := func_slow func_fast shift_slow shift_fast
HANDOFF_SDCS := $(MODE_CORNERS:%=$(DESIGN)_%.sdc)
HANDOFF_PRODUCTS := $(DESIGN).gds $(DESIGN).v $(DESIGN)_slow.spef $(DESIGN)_fast.spef
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS) $(HANDOFF_SDCS) $(HANDOFF_PRODUCTS))
CORNER_TITLES := slow:SS fast:FF
corner_title = $(patsubst $(1):%,%,$(filter $(1):%,$(CORNER_TITLES)))

.PHONY: handoff
handoff: $(HANDOFF_FILES) $(HANDOFF_DIR)/release.txt

# Copy the layout, netlist and parasitics
$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_SOURCE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_slow.spef $(HANDOFF_DIR)/$(DESIGN)_fast.spef: $(HANDOFF_SOURCE)/6_final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_SOURCE)/$(@F) $@

# Head the abstract and the timing views
# Declare the abstract's symmetry, which mirror_check holds to an MY copy beside an R0 copy
$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_SOURCE)/views/$(DESIGN).lef scripts/view_header.py scripts/lef_symmetry.py
	@mkdir -p $(@D)
	@python3 scripts/view_header.py --comment '#' --title 'Abstract of $(DESIGN)' --target handoff $< $@
	@python3 scripts/lef_symmetry.py --symmetry $(MIRROR_SYMMETRY) $@ $@

# Each timing view is named by its corner, and by its mode unless that is func
view_mode = $(if $(findstring _,$*),$(firstword $(subst _, ,$*)),func)
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_SOURCE)/views/$(DESIGN).lef scripts/view_header.py
	@mkdir -p $(@D)
	@python3 scripts/view_header.py --comment '/*' --expect 'Integration must not derate' --target handoff \
	  --title 'Timing view of $(DESIGN) in mode $(view_mode) at $(call corner_title,$(lastword $(subst _, ,$*)))' \
	  $(HANDOFF_SOURCE)/views/$(DESIGN)_$*.lib $@

# Take the register that each clock's port budgets count from at each corner, then write each mode's constraints
# for each corner without the sign-off procedures. The session works in a folder of its own, because the constraints
# that it reads for each corner are no hand-off files.
EDGES_DIR := $(HANDOFF_DIR)/edges
$(EDGES_DIR)/clock_edges.txt: $(HANDOFF_SOURCE)/6_final.odb flow/clock_edges.tcl flow/open.tcl flow/settings.tcl \
  flow/modes.tcl $(FUNC_SDC) $(SHIFT_SDC)
	@RESULT_DIR=$(EDGES_DIR) INPUT_DB=$(HANDOFF_SOURCE)/6_final.odb SPEF=$(HANDOFF_SOURCE)/$(DESIGN)_slow.spef \
	  scripts/run_stage.sh views $(EDGES_DIR)/clock_edges.log $(RUN_LAYOUT) flow/clock_edges.tcl
	@python3 scripts/check_log.py $(EDGES_DIR)/clock_edges.log $(LAYOUT_LOG_FAULTS)

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(EDGES_DIR)/clock_edges.txt scripts/standalone_sdc.py $(FUNC_SDC) $(SHIFT_SDC)
	@python3 scripts/standalone_sdc.py --sdc constraints/$(firstword $(subst _, ,$*)).sdc --mode $* \
	  --edges $(EDGES_DIR)/clock_edges.txt --target handoff \
	  $(foreach title,$(CORNER_TITLES),--corner $(subst :,=,$(title))) --out $@

# List sizes and checksums of every hand-off file for the release record
$(HANDOFF_DIR)/release.txt: $(HANDOFF_FILES) scripts/release_record.py
	@python3 scripts/release_record.py --out $@ $(HANDOFF_FILES)

# Read each hand-off view back with a tool other than the one that wrote it
HANDOFF_CHECK_DIR := $(BUILD)/checks/handoff
HANDOFF_FAULT_DIR := $(HANDOFF_CHECK_DIR)/fault
TIMER := sta -no_splash -exit
PYTHON_EXE ?= python3
SUPPLY_PIN_LAYER := M9
CORNER_LIBS.slow := $(CELL_LIBS) $(MACRO_LIBS)
CORNER_LIBS.fast := $(FAST_CELL_LIBS) $(MACRO_LIBS)

# The timing views must give each figure of the final netlist within 2 ps or 1%, whichever is larger, either way, and
# each output transition and input capacitance within 5%
TIMING_TOLERANCE := 2
TIMING_RELATIVE := 1
TIMING_ELECTRICAL := 5

HANDOFF_CHECKS := handoff_check_abstract $(MODE_CORNERS:%=handoff_check_timing_%) handoff_check_netlist \
  $(MODE_CORNERS:%=handoff_check_sdc_%) handoff_check_gds mirror_check
.PHONY: handoff_check handoff_check_fault $(HANDOFF_CHECKS) $(HANDOFF_CHECKS:%=%_fault)
handoff_check: $(HANDOFF_CHECKS)
	@echo "handoff_check: $(words $(HANDOFF_CHECKS)) checks passed"
handoff_check_fault: $(HANDOFF_CHECKS:%=%_fault)
	@echo "handoff_check_fault: $(words $(HANDOFF_CHECKS)) checks failed on their damaged views"

# Abstract against the final DEF: size, pins, directions, shapes, edges and layers
ABSTRACT_CHECK = python3 scripts/check_abstract.py --def $(HANDOFF_SOURCE)/6_final.def --settings flow/settings.tcl \
  --supply-layer $(SUPPLY_PIN_LAYER) --symmetry $(MIRROR_SYMMETRY)

handoff_check_abstract: $(HANDOFF_DIR)/$(DESIGN).lef
	@$(ABSTRACT_CHECK) --lef $<

# Remove one pin, then declare a symmetry that the slot forbids
handoff_check_abstract_fault: $(HANDOFF_DIR)/$(DESIGN).lef
	@mkdir -p $(HANDOFF_FAULT_DIR)
	@python3 scripts/damage_view.py lef-pin mv_tvalid $< $(HANDOFF_FAULT_DIR)/pin_removed.lef
	@python3 scripts/expect_failure.py --name $@ --expect 'pin mv_tvalid of the layout is missing' \
	  --log $(HANDOFF_FAULT_DIR)/abstract.log -- $(ABSTRACT_CHECK) --lef $(HANDOFF_FAULT_DIR)/pin_removed.lef
	@python3 scripts/lef_symmetry.py --symmetry 'X Y' $< $(HANDOFF_FAULT_DIR)/symmetry_x_y.lef
	@python3 scripts/expect_failure.py --name $@ --expect 'the abstract declares symmetry X Y, not Y' \
	  --log $(HANDOFF_FAULT_DIR)/symmetry.log -- $(ABSTRACT_CHECK) --lef $(HANDOFF_FAULT_DIR)/symmetry_x_y.lef

# Timing views in the timer, placed alone in a wrapper, against the final netlist with its parasitics and the mode's
# constraints, at a grid of input transitions and output loads taken from each view's tables. The functional views
# are named by their corner alone.
TIMING_CHECK = python3 scripts/check_timing_view.py --netlist $(HANDOFF_DIR)/$(DESIGN).v --tolerance $(TIMING_TOLERANCE) \
  --relative $(TIMING_RELATIVE) --electrical $(TIMING_ELECTRICAL) --timer "$(TIMER)"
timing_view = $(HANDOFF_DIR)/$(DESIGN)_$(patsubst func_%,%,$(1)).lib
timing_corner = $(lastword $(subst _, ,$(1)))
timing_inputs = $(call timing_view,$(1)) $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_$(call timing_corner,$(1)).spef \
  $(HANDOFF_DIR)/$(DESIGN)_$(1).sdc scripts/check_timing_view.py scripts/port_timing.tcl
timing_arguments = --mode $(firstword $(subst _, ,$(1))) --corner $(call timing_corner,$(1)) \
  --lib $(CORNER_LIBS.$(call timing_corner,$(1))) --spef $(HANDOFF_DIR)/$(DESIGN)_$(call timing_corner,$(1)).spef \
  --sdc $(HANDOFF_DIR)/$(DESIGN)_$(1).sdc

# Run the check on a damaged view, given the mode and corner, the damage and the expected miss. The netlist's figures
# of the check itself, or else of the first damaged view, are reused, because timing the netlist takes minutes.
timing_fault = python3 scripts/expect_failure.py --name handoff_check_timing_$(1)_fault --expect '$(3)' \
  --log $(HANDOFF_FAULT_DIR)/timing_$(1)/$(2).log -- $(TIMING_CHECK) $(call timing_arguments,$(1)) \
  --view $(HANDOFF_FAULT_DIR)/timing_$(1)/$(2).lib --work $(HANDOFF_FAULT_DIR)/timing_$(1)/$(2) \
  --netlist-figures $(HANDOFF_CHECK_DIR)/timing_$(1)/netlist.txt $(HANDOFF_FAULT_DIR)/timing_$(1)/pin_removed/netlist.txt

# Remove one input, divide one clock-to-output arc by its late derate, move the corner point of one setup arc by 50 ps
# and remove the minimum pulse width of clk
define timing_check
handoff_check_timing_$(1): $(call timing_inputs,$(1))
	@$$(TIMING_CHECK) $(call timing_arguments,$(1)) --view $$< --work $(HANDOFF_CHECK_DIR)/timing_$(1)

handoff_check_timing_$(1)_fault: $(call timing_inputs,$(1)) scripts/damage_view.py
	@mkdir -p $(HANDOFF_FAULT_DIR)/timing_$(1)
	@python3 scripts/damage_view.py lib-pin mv_tvalid $$< $(HANDOFF_FAULT_DIR)/timing_$(1)/pin_removed.lib
	@python3 scripts/damage_view.py lib-underate cu_tvalid --amount 1.05 $$< $(HANDOFF_FAULT_DIR)/timing_$(1)/underated.lib
	@python3 scripts/damage_view.py lib-point mv_tvalid:setup_rising --amount 50 $$< \
	  $(HANDOFF_FAULT_DIR)/timing_$(1)/point_moved.lib
	@python3 scripts/damage_view.py lib-timing clk:min_pulse_width $$< $(HANDOFF_FAULT_DIR)/timing_$(1)/width_removed.lib
	@$$(call timing_fault,$(1),pin_removed,port mv_tvalid is missing from the view)
	@$$(call timing_fault,$(1),underated,MISS latest output of cu_tvalid against clk at)
	@$$(call timing_fault,$(1),point_moved,MISS setup of mv_tvalid against clk at 3[0-9.]+ ps)
	@$$(call timing_fault,$(1),width_removed,clock clk has no minimum pulse width in the view)
endef
$(foreach mode_corner,$(MODE_CORNERS),$(eval $(call timing_check,$(mode_corner))))

# Netlist against the final DEF: ports, instances and the pins of every net
NETLIST_CHECK = python3 scripts/check_netlist_view.py --def $(HANDOFF_SOURCE)/6_final.def --settings flow/settings.tcl

handoff_check_netlist: $(HANDOFF_DIR)/$(DESIGN).v
	@$(NETLIST_CHECK) --netlist $<

handoff_check_netlist_fault: $(HANDOFF_DIR)/$(DESIGN).v
	@mkdir -p $(HANDOFF_FAULT_DIR)
	@python3 scripts/damage_view.py netlist-instance 'u_cu_merge.cu_tvalid$$_DFF_P_' $< $(HANDOFF_FAULT_DIR)/instance_removed.v
	@python3 scripts/expect_failure.py --name $@ --expect 'instance u_cu_merge.cu_tvalid.* missing from the netlist' \
	  --log $(HANDOFF_FAULT_DIR)/netlist.log -- $(NETLIST_CHECK) --netlist $(HANDOFF_FAULT_DIR)/instance_removed.v

# Constraints in the timer with the final netlist: no warning, and the port delays that the final stage resolved
SDC_CHECK = python3 scripts/check_sdc.py --lib $(CORNER_LIBS.slow) --netlist $(HANDOFF_DIR)/$(DESIGN).v --timer "$(TIMER)" \
  --spares '$(SPARE_PATTERN)'

$(MODE_CORNERS:%=handoff_check_sdc_%): handoff_check_sdc_%: $(HANDOFF_DIR)/$(DESIGN)_%.sdc $(HANDOFF_DIR)/$(DESIGN).v
	@$(SDC_CHECK) --sdc $< --mode $* --resolved $(HANDOFF_SOURCE)/$(DESIGN)_$*_resolved.sdc --work $(HANDOFF_CHECK_DIR)/sdc

# Name a port that the block lacks
$(MODE_CORNERS:%=handoff_check_sdc_%_fault): handoff_check_sdc_%_fault: $(HANDOFF_DIR)/$(DESIGN)_%.sdc \
  $(HANDOFF_DIR)/$(DESIGN).v
	@mkdir -p $(HANDOFF_FAULT_DIR)
	@python3 scripts/damage_view.py sdc-port rst_n:rst_x $< $(HANDOFF_FAULT_DIR)/port_renamed_$*.sdc
	@python3 scripts/expect_failure.py --name $@ --expect '^sdc $*: timer: Warning' --log $(HANDOFF_FAULT_DIR)/sdc_$*.log \
	  -- $(SDC_CHECK) --sdc $(HANDOFF_FAULT_DIR)/port_renamed_$*.sdc --mode $* \
	  --resolved $(HANDOFF_SOURCE)/$(DESIGN)_$*_resolved.sdc --work $(HANDOFF_FAULT_DIR)/sdc

# GDS in KLayout against the abstract: top cell, size and pin labels
GDS_CHECK = $(PYTHON_EXE) scripts/check_gds.py --lef $(HANDOFF_DIR)/$(DESIGN).lef --tech $(LAYER_MAP)

handoff_check_gds: $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef
	@$(GDS_CHECK) --gds $<

handoff_check_gds_fault: $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef
	@mkdir -p $(HANDOFF_FAULT_DIR)
	@$(PYTHON_EXE) scripts/damage_view.py gds-top tomah_me_old $< $(HANDOFF_FAULT_DIR)/top_renamed.gds
	@python3 scripts/expect_failure.py --name $@ --expect 'the top cell is tomah_me_old' --log $(HANDOFF_FAULT_DIR)/gds.log \
	  -- $(GDS_CHECK) --gds $(HANDOFF_FAULT_DIR)/top_renamed.gds

# Floorplan and scan targets of the placed design
LAYOUT_CHECK = python3 scripts/check_layout.py --lef $(CELL_LEFS) $(MACRO_LEFS) --settings flow/settings.tcl \
  --floorplan $(FLOORPLAN_DIR)/floorplan.rpt --zones $(FLOORPLAN_DIR)/zones.rpt --limits signoff/$(DESIGN).limits.toml \
  --fixed-core
check_layout: $(PLACE_DIR)/3_place.odb
	@$(LAYOUT_CHECK) --def $(PLACE_DIR)/3_place.def --pending signoff/pending

# The layout check must fail on a placed design with one pin moved to the wrong edge or onto an M5 strap, and on
# the starting utilization's miss once its pending row is gone
check_layout_fault: $(PLACE_DIR)/3_place.odb
	@python3 scripts/move_pin.py $(PLACE_DIR)/3_place.def $(BUILD)/fault/moved_pin.def mv_tvalid south
	@python3 scripts/expect_failure.py --name $@ --expect 'pin sides +MISS mv_tvalid on south' --log $(BUILD)/fault/moved_pin.log \
	  -- $(LAYOUT_CHECK) --def $(BUILD)/fault/moved_pin.def --pending signoff/pending
	@python3 scripts/move_pin.py $(PLACE_DIR)/3_place.def $(BUILD)/fault/strap_pin.def ref_tdata[0] strap
	@python3 scripts/expect_failure.py --name $@ --expect 'pin straps +MISS 1 pins, such as ref_tdata\[0\]' --log $(BUILD)/fault/strap_pin.log \
	  -- $(LAYOUT_CHECK) --def $(BUILD)/fault/strap_pin.def --pending signoff/pending
	@mkdir -p $(BUILD)/fault && { grep -v '^start_utilization ' signoff/pending || true; } > $(BUILD)/fault/pending_without_start
	@python3 scripts/expect_failure.py --name $@ --expect 'start util +MISS .*not a listed pending row' --log $(BUILD)/fault/unlisted.log \
	  -- $(LAYOUT_CHECK) --def $(PLACE_DIR)/3_place.def --pending $(BUILD)/fault/pending_without_start

clean:
	rm -rf $(BUILD)

FORCE:

include tools/equivalence.mk
include scripts/checks.mk
include scripts/mirror.mk
include scripts/pins.mk
include scripts/spacing.mk
include scripts/enclosure.mk

# Sign-off
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff signoff_sources signoff_early ci
# Add SIGNOFF_OPTIONS=--record after a change that moves the figures, or --release for the release bars
SIGNOFF_OPTIONS ?=
signoff: $(SIGNED_DIR)/6_final.gds $(SYNTH_DIR)/$(DESIGN).v $(SIGNED_DIR)/views/$(DESIGN).lef \
  $(SIGNED_DIR)/layout.png $(FLOORPLAN_DIR)/2_floorplan.odb handoff
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS) --out $(SIGNOFF_OUT)/full -j $(THREADS)
	$(MAKE) checks CHECK_STAGE=final
	$(MAKE) check_via_enclosure

# Sources alone: lock, design, bench, coverage and mutants
signoff_sources: $(SYNTH_DIR)/$(DESIGN).v
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/sources -j $(THREADS)

# Constraints and taps on the placed design
signoff_early: $(PLACE_DIR)/3_place.odb $(SYNTH_DIR)/$(DESIGN).v
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/3_place.def --out $(SIGNOFF_OUT)/early -j $(THREADS)

include scripts/analysis.mk
include scripts/grid.mk
include scripts/metal_eco.mk

# Continuous integration, 23 steps that need no routing: the sources, the flow through placement, the floorplan's pin
# faults, equivalence and the lane registers' proof of the base, early sign-off, the layout check and the own checks,
# each with its fault where it has one
ci: signoff_sources place signoff_early check_layout check_layout_fault floorplan_pin_fault
	$(MAKE) equivalence equivalence_lanes equivalence_lanes_fault EQUIV_STAGE=place
	$(MAKE) check_clock_gating check_slvt check_scan_shift check_four_state check_gate_activity check_spares check_spare_reach
	$(MAKE) check_clock_gating_fault check_slvt_fault check_scan_shift_fault check_four_state_fault check_gate_activity_fault \
	  check_spares_fault check_spare_reach_fault
	@echo "ci: 23 passed, 0 failed"
