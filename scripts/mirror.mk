# Mirrored copy of the block

# Frame of an R0 copy and an MY copy with their pinless east edges facing, on the chip's M9 grid, which has the
# block's own strap pitch. The MY offset is the integration notes' figure, which the pin check measures again.
MIRROR_DIR := $(BUILD)/checks/mirror
MIRROR_FAULT_DIR := $(MIRROR_DIR)/fault
mirror_setting = $(shell awk '$$1 == "set" && $$2 == "$(1)" { print $$3 }' flow/settings.tcl)
STRAP_PITCH := $(call mirror_setting,m9_strap_pitch)
MY_OFFSET := 16.524
MIRROR_SYMMETRY := Y

# Pins of both copies must lie on the tracks of their layers, and the gates are reported against the kit's gate pitch
PIN_LAYERS := $(sort $(foreach side,north south west,$(call mirror_setting,$(side)_pin_layer)))
PIN_TRACKS := $(foreach layer,$(PIN_LAYERS),--tracks $(shell awk '$$1 == "$(layer)" && NF == 5 { print $$1, $$2, $$3, $$4, $$5 }' flow/tracks.tcl))
GATE_PITCH := 0.054

# The deck sees a band inside each east edge and the strip between them, over the full height. It runs on that window
# clipped wider by a margin beyond its longest local reach (1 um, on M8 and M9), and only markers that touch the window
# count. Its latch-up rule reaches 30 um, so every marker must also match one of a single R0 copy clipped alike, or the
# mirror image of one.
DRC_DECK := $(KIT_DIR)/drc/asap7.lydrc
MIRROR_BAND := 2
MIRROR_MARGIN := 1.5

MIRROR_FRAME = $(PYTHON_EXE) scripts/mirror_frame.py --gds $(HANDOFF_DIR)/$(DESIGN).gds --lef $(HANDOFF_DIR)/$(DESIGN).lef \
  --tech $(LAYER_MAP) --strap-pitch $(STRAP_PITCH)
MIRROR_PINS = $(PYTHON_EXE) scripts/mirror_pins.py --tech $(LAYER_MAP) --supply-layer $(SUPPLY_PIN_LAYER) \
  --strap-pitch $(STRAP_PITCH) --my-offset $(MY_OFFSET) $(PIN_TRACKS) --gate-pitch $(GATE_PITCH)
MIRROR_DRC = $(PYTHON_EXE) scripts/mirror_drc.py --lef $(HANDOFF_DIR)/$(DESIGN).lef --deck $(DRC_DECK) \
  --band $(MIRROR_BAND) --margin $(MIRROR_MARGIN)
MIRROR_SCRIPTS := scripts/mirror_frame.py scripts/check_abstract.py

.PHONY: mirror_check mirror_check_fault

$(MIRROR_DIR)/frame.gds: $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(MIRROR_SCRIPTS)
	@$(MIRROR_FRAME) --out $@

# Run the DRC even when the pins fail, so that one run gives every figure
mirror_check: $(MIRROR_DIR)/frame.gds
	@failed=0; \
	$(MIRROR_PINS) --frame $< --lef $(HANDOFF_DIR)/$(DESIGN).lef || failed=1; \
	$(MIRROR_DRC) --frame $< --work $(MIRROR_DIR)/drc || failed=1; \
	if [ $$failed = 0 ]; then echo "mirror_check: PASS"; else echo "mirror_check: FAIL"; exit 1; fi

# Move the MY copy one grid step closer, so that the copies overlap, then one site east, off the M9 grid, then
# move a pin of the abstract by half its pitch. Last, let the copies overlap by 0.5 um, which the deck must flag,
# because it passes copies that only touch. That run reuses the single copy's report of mirror_check where it exists,
# because the deck takes minutes.
mirror_check_fault: $(MIRROR_DIR)/frame.gds
	@mkdir -p $(MIRROR_FAULT_DIR)
	@$(MIRROR_FRAME) --closer 1 --out $(MIRROR_FAULT_DIR)/closer.gds
	@python3 scripts/expect_failure.py --name $@ --expect '^drc: FAIL, the copies overlap by' \
	  --log $(MIRROR_FAULT_DIR)/closer.log -- $(MIRROR_DRC) --frame $(MIRROR_FAULT_DIR)/closer.gds --work $(MIRROR_FAULT_DIR)/closer
	@$(MIRROR_FRAME) --shift 0.054 --out $(MIRROR_FAULT_DIR)/off_grid.gds
	@python3 scripts/expect_failure.py --name $@ --expect '^mirror_pins: MY: VDD strap at x = .* off the chip' \
	  --log $(MIRROR_FAULT_DIR)/off_grid.log -- $(MIRROR_PINS) --frame $(MIRROR_FAULT_DIR)/off_grid.gds \
	  --lef $(HANDOFF_DIR)/$(DESIGN).lef
	@awk '$$1 == "PIN" { pin = $$2 } pin == "cfg_ack" && $$1 == "RECT" { $$3 += 0.36; $$5 += 0.36 } { print }' \
	  $(HANDOFF_DIR)/$(DESIGN).lef > $(MIRROR_FAULT_DIR)/moved_pin.lef
	@python3 scripts/expect_failure.py --name $@ --expect '^mirror_pins: MY: the label cfg_ack .* lies outside' \
	  --log $(MIRROR_FAULT_DIR)/moved_pin.log -- $(MIRROR_PINS) --frame $< --lef $(MIRROR_FAULT_DIR)/moved_pin.lef
	@$(MIRROR_FRAME) --gap -0.5 --out $(MIRROR_FAULT_DIR)/overlap.gds
	@report=$(MIRROR_DIR)/drc/single_window.lyrdb; \
	python3 scripts/expect_failure.py --name $@ --expect '^drc: [0-9]+ markers that a single R0 copy does not have' \
	  --log $(MIRROR_FAULT_DIR)/overlap.log -- $(MIRROR_DRC) --frame $(MIRROR_FAULT_DIR)/overlap.gds \
	  --work $(MIRROR_FAULT_DIR)/overlap $$(test -s $$report && echo --single-report $$report)
