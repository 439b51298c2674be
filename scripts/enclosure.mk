# Via enclosure of the final layout, measured at every cut of the whole die

VIA_ENCLOSURE_DIR := $(SIGNED_DIR)/via_enclosure
VIA_ENCLOSURE_CHECK = $(PYTHON_EXE) scripts/via_enclosure.py --tech $(LAYER_MAP)

.PHONY: check_via_enclosure check_via_enclosure_fault

# Every cut of V1 to V8 inside its metals, and with the enclosure on two opposite sides that the kit's rules ask for
check_via_enclosure: $(VIA_ENCLOSURE_DIR)/via_enclosure.txt

$(VIA_ENCLOSURE_DIR)/via_enclosure.txt: $(SIGNED_DIR)/6_final.gds scripts/via_enclosure.py
	@mkdir -p $(VIA_ENCLOSURE_DIR)
	@$(VIA_ENCLOSURE_CHECK) --gds $< --report $(VIA_ENCLOSURE_DIR)/short_cuts.txt > $@.part; status=$$?; \
	  cat $@.part; if [ $$status -eq 0 ]; then mv $@.part $@; else exit $$status; fi

# Copy the layout with one more narrow strap end, a 24 nm M5 strap ending flush with an M6 strap and a V5 cut over the
# whole crossing, as release 2.1 had four; the copy must fail with that cut among the short ones
check_via_enclosure_fault: $(SIGNED_DIR)/6_final.gds scripts/via_enclosure.py scripts/via_fault.py
	@mkdir -p $(VIA_ENCLOSURE_DIR)/fault
	@$(PYTHON_EXE) scripts/via_fault.py --tech $(LAYER_MAP) $< $(VIA_ENCLOSURE_DIR)/fault/short_cut.gds \
	  > $(VIA_ENCLOSURE_DIR)/fault/short_cut.txt || { cat $(VIA_ENCLOSURE_DIR)/fault/short_cut.txt; exit 1; }
	@python3 scripts/expect_failure.py --name $@ --expect '^via_enclosure: FAIL, .*V5 cuts short of 11 nm of M5' \
	  --log $(VIA_ENCLOSURE_DIR)/fault/short_cut.log -- $(VIA_ENCLOSURE_CHECK) \
	  --gds $(VIA_ENCLOSURE_DIR)/fault/short_cut.gds --report $(VIA_ENCLOSURE_DIR)/fault/short_cuts.txt
	@read -r x y < $(VIA_ENCLOSURE_DIR)/fault/short_cut.txt; \
	  grep -q "^V5 by M5 at ($$x, $$y) um" $(VIA_ENCLOSURE_DIR)/fault/short_cuts.txt \
	  && echo "$@: PASS, the added cut at ($$x, $$y) um is reported" \
	  || { echo "$@: FAIL, the added cut at ($$x, $$y) um is not reported"; exit 1; }
	@rm -f $(VIA_ENCLOSURE_DIR)/fault/short_cut.gds
