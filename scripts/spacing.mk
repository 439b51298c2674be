# Clock spacing of the final layout

CLOCK_SPACING_FAULT_DIR := $(SIGNED_DIR)/clock_spacing_fault

.PHONY: check_clock_spacing check_clock_spacing_fault

# Every signal wire against the wires of the nets with a non-default rule
check_clock_spacing: $(SIGNED_DIR)/clock_spacing.txt

$(SIGNED_DIR)/clock_spacing.txt: $(SIGNED_DIR)/6_final.odb scripts/ndr_spacing.py
	@python3 scripts/ndr_spacing.py --def $(SIGNED_DIR)/6_final.def --tech $(TECH_LEF) \
	  --report $(SIGNED_DIR)/clock_spacing_pairs.txt > $@; status=$$?; cat $@; exit $$status

# Copy the layout with one more wire in the first signal net, on the M4 track next to the first straight M4 wire
# of a clock net that keeps its rule, and note both nets. The copy must fail with that pair among the misses.
MOVED_WIRE_AWK = \
  /^NETS / { nets = 1 } \
  /^END NETS/ { nets = 0 } \
  nets && /^    - / { name = $$2; ruled = 0; signal = 0 } \
  nets && /\+ NONDEFAULTRULE / { ruled = 1 } \
  nets && /\+ USE SIGNAL/ { signal = 1 } \
  FNR == NR { \
    if (nets && ruled && !found && $$1 == "NEW" && $$2 == "M4" && $$3 == "(" && $$7 == "(" && $$9 == "*" && \
        ($$8 - $$4 >= 1000 || $$4 - $$8 >= 1000)) { found = 1; x = $$4; y = $$5 + 48; end = $$8; clock = name } \
    next \
  } \
  found && nets && signal && !ruled && !done && /^ *\+ ROUTED / { \
    sub(/\+ ROUTED /, "+ ROUTED M4 ( " x " " y " ) ( " end " * )\n      NEW "); done = 1; print name, clock > names \
  } \
  { print }

# Copy the layout with a wire style on the first routed net, which the check can't read
STYLED_WIRE_AWK = \
  /^NETS / { nets = 1 } \
  nets && !done && /^ *\+ ROUTED M[0-9]+ \(/ { sub(/ \(/, " STYLE 0 ("); done = 1 } \
  { print }

check_clock_spacing_fault: $(SIGNED_DIR)/6_final.odb scripts/ndr_spacing.py
	@mkdir -p $(CLOCK_SPACING_FAULT_DIR)
	@rm -f $(CLOCK_SPACING_FAULT_DIR)/moved_wire.txt
	@awk -v names=$(CLOCK_SPACING_FAULT_DIR)/moved_wire.txt '$(MOVED_WIRE_AWK)' $(SIGNED_DIR)/6_final.def \
	  $(SIGNED_DIR)/6_final.def > $(CLOCK_SPACING_FAULT_DIR)/moved_wire.def
	@test -s $(CLOCK_SPACING_FAULT_DIR)/moved_wire.txt \
	  || { echo "$@: FAIL, no straight M4 clock wire or signal net to move a wire beside"; exit 1; }
	@python3 scripts/expect_failure.py --name $@ --expect '^ndr_spacing: FAIL, [0-9]+ wire pairs closer than their rule' \
	  --log $(CLOCK_SPACING_FAULT_DIR)/moved_wire.log -- python3 scripts/ndr_spacing.py \
	  --def $(CLOCK_SPACING_FAULT_DIR)/moved_wire.def --tech $(TECH_LEF) --report $(CLOCK_SPACING_FAULT_DIR)/moved_wire_pairs.txt
	@read -r signal clock < $(CLOCK_SPACING_FAULT_DIR)/moved_wire.txt; \
	  grep -F "M4 $$signal $$clock " $(CLOCK_SPACING_FAULT_DIR)/moved_wire_pairs.txt | grep -q 'wire to wire' \
	  && echo "$@: PASS, the moved wire of $$signal is reported beside $$clock" \
	  || { echo "$@: FAIL, the moved wire of $$signal is not reported beside $$clock"; exit 1; }
	@awk '$(STYLED_WIRE_AWK)' $(SIGNED_DIR)/6_final.def > $(CLOCK_SPACING_FAULT_DIR)/styled_wire.def
	@python3 scripts/expect_failure.py --name $@ --expect '^ndr_spacing: FAIL, net .*: wire styles can.t be read' \
	  --log $(CLOCK_SPACING_FAULT_DIR)/styled_wire.log -- python3 scripts/ndr_spacing.py \
	  --def $(CLOCK_SPACING_FAULT_DIR)/styled_wire.def --tech $(TECH_LEF)
	@rm -f $(CLOCK_SPACING_FAULT_DIR)/moved_wire.def $(CLOCK_SPACING_FAULT_DIR)/styled_wire.def
