# RELEASE 1.2: THE FAST GRADE
# Release 1.1's sources (eco/eco1.patch) with the fast grade's timing patches
# (eco/fast*.patch, in name order) in a copy under build/fast/src, a design
# file that differs from the copy's only in its clocks (0.909 and 1.818 ns),
# the copy synthesized for 0.909 ns, and each revision laid out in
# build/fast/ifr_<revision> by the same stages as release 1.0, with the fast
# constraints and flow/fast.tcl.
FAST := $(BUILD)/fast
FAST_SRC := $(FAST)/src
FAST_PATCHES := eco/eco1.patch $(sort $(wildcard eco/fast*.patch))
FAST_NETLIST := $(FAST)/synth/ifr_engine.v
FAST_RTL := $(addprefix $(FAST_SRC)/,$(RTL_FILES))
FAST_SDC := constraints/fast/flow.sdc
FAST_FUNC_SDC := constraints/fast/func.sdc
FAST_LEVELS := a0_fast b0_fast

$(FAST)/src.inputs: FORCE
	$(call stamp,$@,$(FAST_PATCHES) scripts/eco_design.py scripts/fast_design.py $(shell git ls-files $(ECO1_COPIED) 2>/dev/null || find $(ECO1_COPIED) -type f),fast src)

$(FAST)/design.json: $(FAST)/src.inputs
	rm -rf $(FAST_SRC) && mkdir -p $(FAST_SRC)
	cp -r $(ECO1_COPIED) $(FAST_SRC)/
	for patch in $(FAST_PATCHES); do \
	    patch -d $(FAST_SRC) -p1 --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py design.json $(FAST_SRC) $@.copy
	python3 scripts/fast_design.py $@.copy $@
	rm $@.copy

$(FAST)/synth/inputs.sha256: $(FAST)/design.json FORCE
	$(call stamp,$@,$(FAST_RTL) $(FAST_SDC) tools/synth.tcl tools/tools.mk,NUM_CLASSES=$(NUM_CLASSES))

$(FAST_NETLIST): SYNTH_DIR := $(FAST)/synth
$(FAST_NETLIST): RTL_FILES := $(FAST_RTL)
$(FAST_NETLIST): SYNTH_SDC := $(FAST_SDC)
$(FAST_NETLIST): $(FAST)/synth/inputs.sha256
	$(synthesize)

.PHONY: fast-src fast-synth fast-bench fast-vt-mix
fast-src: $(FAST)/design.json
fast-synth: $(FAST_NETLIST)

fast-vt-mix: $(FAST_NETLIST)
	python3 scripts/vt_mix.py $(FAST_NETLIST)

# The placement repair of the fast grade swaps thresholds, so the final netlists are counted too.
.PHONY: fast-vt-mix-final
fast-vt-mix-final: fast-final-a0 fast-final-b0
	python3 scripts/vt_mix.py $(FAST)/ifr_a0/final.v
	python3 scripts/vt_mix.py $(FAST)/ifr_b0/final.v

# the locked bench on the fast sources, at the fast clock
fast-bench: $(FAST)/design.json
	python3 -c 'import json; print("\n".join(json.load(open("$(FAST)/design.json"))["bench"]["plusargs"]))' | \
	while read -r plusargs; do \
	    echo "run $$plusargs"; \
	    $(call simulate,$(BENCH_TOP),$(FAST_RTL) $(MACRO_MODELS) \
	        $(addprefix $(FAST_SRC)/,$(BENCH_FILES)),$$plusargs +period_ns=0.909) > $(FAST)/bench.log 2>&1; \
	    tail -n 3 $(FAST)/bench.log; \
	    $(call bench_verdict,$(FAST)/bench.log); \
	done

# LAYOUT
# make fast-TARGET runs any layout target of flow/stages.mk and flow/post.mk
# (fast-place-a0, fast-final-b0, fast-fp-check-final-a0, ...) on the fast
# netlist, in build/fast.
FAST_LAYOUT := FLOW_BUILD=$(FAST) FLOW_NETLIST=$(FAST_NETLIST) FLOW_SDC=$(FAST_SDC) FLOW_GRADE=fast \
  FUNC_SDC=$(FAST_FUNC_SDC)

fast-%: $(FAST_NETLIST) FORCE
	$(MAKE) --no-print-directory $* $(FAST_LAYOUT)

# SIGN-OFF OF THE FAST LEVELS
define fast_level
.PHONY: signoff-$(1)-fast pin-check-$(1)-fast
signoff-$(1)-fast: fast-final-$(1) fast-views-$(1) fast-src
	signoff run signoff/ifr_$(1)_fast.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ifr_$(1)_fast

# every pin of the fast level where release 1.0 has it
pin-check-$(1)-fast: fast-final-$(1) final-$(1)
	$(PYTHON) scripts/pin_check.py --same $(call flow_dir,$(1))/final.def $(FAST)/ifr_$(1)/final.def
endef
$(foreach revision,$(FLOW_REVISIONS),$(eval $(call fast_level,$(revision))))

# fast A0 against fast B0, as release 1.0's A0 against B0
.PHONY: pin-check-fast
pin-check-fast: fast-final-a0 fast-final-b0
	$(PYTHON) scripts/pin_check.py $(FAST)/ifr_a0/final.def $(FAST)/ifr_b0/final.def

# the four-state check on the fast sources
.PHONY: xcheck-fast
xcheck-fast: $(FAST)/design.json
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(FAST_RTL)" XCHECK_DIR=$(FAST)/xcheck

# RELEASED VIEWS OF RELEASE 1.2
.PHONY: released-views-fast
released-views-fast: fast-views-a0 fast-views-b0
	for revision in $(FLOW_REVISIONS); do \
	    mkdir -p views/ifr_$${revision}_fast; \
	    for view in $(RELEASED_VIEWS); do cp $(FAST)/ifr_$${revision}/views/$$view views/ifr_$${revision}_fast/; done; \
	done

# CI OF THE FAST LEVELS
# The source checks on the fast design file, and the early sign-off of each placed fast layout.
.PHONY: signoff-ci-fast signoff-early-a0-fast signoff-early-b0-fast
signoff-ci-fast: $(FAST)/design.json
	signoff run signoff/ifr_a0_fast.toml -j $(SIGNOFF_JOBS) --only $(CI_FAST_CHECKS) --out $(BUILD)/ci/so_a0_fast

signoff-early-a0-fast: fast-place-a0
	signoff run signoff/ifr_a0_fast.toml -j $(SIGNOFF_JOBS) --early $(FAST)/ifr_a0/5_stitch.def --out $(BUILD)/ci/early_a0_fast

signoff-early-b0-fast: fast-place-b0
	signoff run signoff/ifr_b0_fast.toml -j $(SIGNOFF_JOBS) --early $(FAST)/ifr_b0/5_stitch.def --out $(BUILD)/ci/early_b0_fast
