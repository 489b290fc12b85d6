# RELEASE 1.4: THE COMPACT DERIVATIVE S0
# Release 1.3's synthesized netlist, unchanged, laid out by the same stages in
# the derivative's outline (flow/s0.tcl) in build/s0/ifr_s0, with the fast
# constraints and settings. Every edge keeps the fast grade's pin order, read
# from the fast A0 floorplan.
S0_LAYOUT := FLOW_BUILD=$(S0) FLOW_NETLIST=$(ECO2_NETLIST) FLOW_SDC=$(FAST_SDC) FLOW_GRADE=fast \
  FUNC_SDC=$(FAST_FUNC_SDC) FLOW_REVISIONS=s0 S0_ARRANGEMENT=$(S0_ARRANGEMENT) S0_SCALE=$(S0_SCALE)

# The order file is rewritten only when its contents change.
$(S0_PIN_ORDER): $(FAST_NETLIST) scripts/pin_order.py scripts/pin_check.py FORCE
	$(MAKE) --no-print-directory $(FAST)/ifr_a0/1_floorplan.odb $(FAST_LAYOUT)
	mkdir -p $(S0)
	$(PYTHON) scripts/pin_order.py $(FAST)/ifr_a0/1_floorplan.def $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# make s0-TARGET runs any layout target of flow/stages.mk and flow/post.mk on
# the derivative (s0-place-s0, s0-final-s0, s0-congestion-s0, ...).
s0-%: $(ECO2_NETLIST) $(S0_PIN_ORDER) FORCE
	$(MAKE) --no-print-directory $* $(S0_LAYOUT)

# OWN CHECKS
# Each edge in the order of fast A0's final layout, and the same check seen
# failing on a copy of the S0 layout with two neighbouring north pins swapped.
S0_DIR := $(S0)/ifr_s0

.PHONY: s0-pin-check s0-pin-check-placed s0-pin-check-planted s0-equiv s0-vt-mix signoff-s0 released-views-s0
s0-pin-check: s0-final-s0 fast-final-a0
	$(PYTHON) scripts/pin_check.py --order $(FAST)/ifr_a0/final.def $(S0_DIR)/final.def

# the same on the placed layouts, for CI
s0-pin-check-placed: s0-place-s0 fast-place-a0
	$(PYTHON) scripts/pin_check.py --order $(FAST)/ifr_a0/5_stitch.def $(S0_DIR)/5_stitch.def

s0-pin-check-planted: s0-final-s0 fast-final-a0
	$(PYTHON) scripts/swap_pins.py $(S0_DIR)/final.def $(S0)/swapped_pins.def 'walk_l1i_addr[0]' 'walk_l1i_addr[1]'
	if $(PYTHON) scripts/pin_check.py --order $(FAST)/ifr_a0/final.def $(S0)/swapped_pins.def \
	    > $(S0)/swapped_pins.log 2>&1; then \
	    echo "the pin order check passed a layout with two pins swapped"; exit 1; fi
	cat $(S0)/swapped_pins.log
	grep -q 'north edge order differs.*walk_l1i_addr\[0\]' $(S0)/swapped_pins.log
	rm $(S0)/swapped_pins.def

# the stitched netlist against the release 1.3 RTL, as release 1.0's A0
s0-equiv: RTL_FILES := $(ECO2_RTL)
s0-equiv: SYNTH_DIR := $(ECO2)/synth
s0-equiv: s0-place-s0
	$(call equivalence,$(S0_DIR)/5_stitch.v,$(S0)/equiv)

s0-vt-mix: s0-final-s0
	python3 scripts/vt_mix.py $(S0_DIR)/final.v

# SIGN-OFF AND VIEWS
signoff-s0: s0-final-s0 s0-views-s0 eco2-src
	signoff run signoff/ifr_s0.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ifr_s0

released-views-s0: s0-views-s0
	mkdir -p views/ifr_s0
	for view in $(RELEASED_VIEWS); do cp $(S0_DIR)/views/$$view views/ifr_s0/; done

# CI: the source checks are the release 1.3 levels', so CI places S0 and runs the early sign-off on it
.PHONY: signoff-early-s0
signoff-early-s0: s0-place-s0
	signoff run signoff/ifr_s0.toml -j $(SIGNOFF_JOBS) --early $(S0_DIR)/5_stitch.def --out $(BUILD)/ci/early_s0
