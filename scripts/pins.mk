# Pins of the slot

# Every release keeps release 1.5's pins, which come from its abstract as committed with that release. The abstract
# lacks the core box, so it is typed in from release 1.5's floorplan record (core_box_um), which the integration notes
# repeat under Outline and orientation.
PIN_RELEASE := 22797df
PIN_ABSTRACT := views/$(DESIGN).lef
PIN_CORE := 0.108 0.270 423.846 84.510

.PHONY: pin_list floorplan_pin_fault

# Rewrite the committed pin list
pin_list:
	@python3 scripts/pin_list.py --revision $(PIN_RELEASE) --lef $(PIN_ABSTRACT) --core $(PIN_CORE) --target $@ \
	  --out $(PIN_LIST)

# The floorplan must fail on a list with one north pin moved onto an M5 strap of the good floorplan, on one that leaves
# a port out, on one with another core and on one with a supply pin shape made taller. The strap lies at least
# PIN_FAULT_INSIDE from every row end, because the grid moves the straps that it adds at the row ends clear of the pins.
PIN_FAULT_DIR := $(BUILD)/fault/pins
PIN_TRACK_PITCH := $(shell awk '$$1 == "M5" && NF == 5 { print $$3 }' flow/tracks.tcl)
PIN_FAULT_INSIDE := 5.0
comma := ,
fault_floorplan = python3 scripts/expect_failure.py --name floorplan_pin_fault --expect '$(2)' \
  --log $(PIN_FAULT_DIR)/$(1).log -- env RESULT_DIR=$(PIN_FAULT_DIR)/$(1) NETLIST=$(SYNTH_DIR)/$(DESIGN).v \
  PIN_LIST=$(PIN_FAULT_DIR)/$(1).txt scripts/run_stage.sh floorplan $(PIN_FAULT_DIR)/$(1)/floorplan.log \
  $(RUN_LAYOUT) flow/floorplan.tcl

floorplan_pin_fault: $(FLOORPLAN_DIR)/2_floorplan.odb scripts/pin_fault.py
	@python3 scripts/pin_fault.py --list $(PIN_LIST) --pin mv_tvalid --strap-def $(FLOORPLAN_DIR)/2_floorplan.def \
	  --pitch $(PIN_TRACK_PITCH) --inside $(PIN_FAULT_INSIDE) --out $(PIN_FAULT_DIR)/on_strap.txt
	@$(call fault_floorplan,on_strap,^floorplan: FAIL$(comma) pin mv_tvalid on M5 at x = [0-9.]+ um lies within 0.060 um of the V(DD|SS) )
	@python3 scripts/pin_fault.py --list $(PIN_LIST) --pin cu_tvalid --remove --out $(PIN_FAULT_DIR)/left_out.txt
	@$(call fault_floorplan,left_out,^floorplan: FAIL$(comma) port cu_tvalid of the netlist is missing from)
	@awk '$$1 == "core" { $$4 += 0.054 } { print }' $(PIN_LIST) > $(PIN_FAULT_DIR)/core.txt
	@$(call fault_floorplan,core,^floorplan: FAIL$(comma) the core is .* as listed)
	@awk '$$1 == "supply" && !done { $$9 += 0.04; done = 1 } { print }' $(PIN_LIST) > $(PIN_FAULT_DIR)/supply.txt
	@$(call fault_floorplan,supply,^floorplan: FAIL$(comma) supply pin shape .* is missing)
	@echo "floorplan_pin_fault: PASS, the floorplan failed on each of the 4 bad lists"

# Pins, die and core of the signed layout against the list. Sign-off's frozen check holds the final layout to the
# floorplan, and can't take a start made from the list alone, because such a start holds no cell.
PIN_CHECK_DEF ?= $(SIGNED_DIR)/6_final.def
PIN_ROW_HEIGHT := 0.270
PIN_CHECK = python3 scripts/check_pins.py --list $(PIN_LIST) --row-height $(PIN_ROW_HEIGHT)
.PHONY: check_pins check_pins_fault

check_pins: $(SIGNED_DIR)/6_final.odb
	@$(PIN_CHECK) --def $(PIN_CHECK_DEF)

# Move one north pin along its edge onto the nearest M5 strap
check_pins_fault: $(SIGNED_DIR)/6_final.odb
	@python3 scripts/move_pin.py $(PIN_CHECK_DEF) $(PIN_FAULT_DIR)/moved_pin.def mv_tvalid strap
	@python3 scripts/expect_failure.py --name $@ --expect '^pins: pin mv_tvalid has M5 .* in the layout where the list has M5' \
	  --log $(PIN_FAULT_DIR)/moved_pin.log -- $(PIN_CHECK) --def $(PIN_FAULT_DIR)/moved_pin.def
