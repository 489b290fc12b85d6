SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth

NUM_CLASSES ?= 6
THREADS ?= 8
# sign-off's own parallel jobs, which change no figure
SIGNOFF_JOBS ?= $(THREADS)
BUILD := build

design = $(shell python3 -c 'import json; value = json.load(open("design.json"))$(1); print(" ".join(value) if isinstance(value, list) else value)')
RTL_FILES := $(call design,["files"])
BENCH_TOP := $(call design,["bench"]["top"])
BENCH_FILES := $(call design,["bench"]["files"])
MACRO_MODELS := $(wildcard macros/*.sv)
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

include tools/tools.mk

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and settings, and is rewritten only when they change, so a stage
# reruns when its inputs' contents change and not when only their dates do.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_SDC := constraints/flow.sdc
NETLIST := $(SYNTH_DIR)/ifr_engine.v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,$(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk,NUM_CLASSES=$(NUM_CLASSES))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(synthesize)

.PHONY: synth vt-mix
synth: $(NETLIST)

vt-mix: $(NETLIST)
	python3 scripts/vt_mix.py $(NETLIST)

# LAYOUT
# The layout stages come from flow/stages.mk.
include flow/stages.mk
include flow/eco1.mk
include flow/fast.mk

# TESTBENCH
.PHONY: bench
# A run passes only when its last line is BENCH PASS and no line says BENCH FAIL: the simulator's exit code alone
# does not tell, since the bench ends every run with $finish.
bench_verdict = grep -q 'BENCH FAIL' $(1) && { echo "bench run $$plusargs failed"; exit 1; }; \
	    test "$$(tail -n 1 $(1))" = "BENCH PASS" || { echo "bench run $$plusargs did not end in BENCH PASS"; exit 1; }

bench: $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES)
	mkdir -p $(BUILD)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	while read -r plusargs; do \
	    echo "run $$plusargs"; \
	    $(call simulate,$(BENCH_TOP),$(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES),$$plusargs) > $(BUILD)/bench.log 2>&1; \
	    tail -n 3 $(BUILD)/bench.log; \
	    $(call bench_verdict,$(BUILD)/bench.log); \
	done

# EQUIVALENCE
# A0's stitched netlist, the last one that CI builds, is proved against the RTL in functional mode. The RTL ties
# the scan outputs low and the chains drive them in the netlist, so both sides leave them out.
EQUIV_NETLIST := $(BUILD)/ifr_a0/5_stitch.v
EQUIV_CLOCKS := $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')
EQUIV_HOLD := scan_en=0 test_mode=0
EQUIV_SCAN_OUTPUTS := scan_out

.PHONY: equiv equiv-fault
equiv: $(BUILD)/ifr_a0/5_stitch.odb $(NETLIST)
	$(call equivalence,$(EQUIV_NETLIST),$(BUILD)/equiv/ifr_a0)

equiv-fault: $(BUILD)/ifr_a0/5_stitch.odb $(NETLIST)
	$(call equivalence_fault,$(EQUIV_NETLIST),$(BUILD)/equiv/ifr_a0_fault)

# FOUR-STATE CHECK
include tests/xcheck/xcheck.mk
-include tests/e5/e5.mk

# SIGN-OFF
# CI judges the constraints on the placed DEF once the flow gives one (flow/stages.mk sets EARLY_A0 and EARLY_B0),
# and on the netlist before that.
CI_CHECKS ?= lock,design,bench,coverage,mutants
EARLY_A0 ?= $(NETLIST)
EARLY_B0 ?= $(NETLIST)

.PHONY: signoff-ci signoff-early signoff-early-a0 signoff-early-b0
signoff-ci:
	signoff run signoff/ifr_a0.toml -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out $(BUILD)/ci/so_a0

# the same checks on release 1.1's patched copy of the sources
signoff-ci-eco1: eco1-bench-ready
	signoff run signoff/ifr_a0_eco1.toml -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out $(BUILD)/ci/so_a0_eco1

signoff-early: signoff-early-a0 signoff-early-b0

signoff-early-a0: $(EARLY_A0)
	signoff run signoff/ifr_a0.toml -j $(SIGNOFF_JOBS) --early $(EARLY_A0) --out $(BUILD)/ci/early_a0

signoff-early-b0: $(EARLY_B0)
	signoff run signoff/ifr_b0.toml -j $(SIGNOFF_JOBS) --early $(EARLY_B0) --out $(BUILD)/ci/early_b0

# WHOLE SIGN-OFF
# Every level from the netlist to GDS and the hand-off views, then the sign-off command for each revision and the
# project's own checks. A failing item stops nothing, so that one run reports everything; the closing line counts.
# release 1.1, the ECO on the layouts of release 1.0
ECO1_STEPS := eco1-a0 eco1-b0 views-a0-eco1 views-b0-eco1 signoff-a0-eco1 signoff-b0-eco1 fp-check-final-a0-eco1 \
  fp-check-final-b0-eco1 pin-check-a0-eco1 pin-check-b0-eco1 pin-check-eco1 clock-report-a0-eco1 \
  clock-report-b0-eco1 scan-shift-a0-eco1 scan-shift-b0-eco1 net-check-a0-eco1 net-check-b0-eco1
# release 1.2, the fast grade
FAST_STEPS := fast-final-a0 fast-final-b0 fast-views-a0 fast-views-b0 signoff-a0-fast signoff-b0-fast fast-vt-mix fast-vt-mix-final \
  fast-fp-check-a0 fast-fp-check-b0 fast-fp-check-final-a0 fast-fp-check-final-b0 pin-check-a0-fast \
  pin-check-b0-fast pin-check-fast fast-clock-report-a0 fast-clock-report-b0 fast-scan-shift-a0 \
  fast-scan-shift-b0 fast-grant-report-a0 fast-grant-report-b0 xcheck-fast e5-bench
SIGNOFF_STEPS := final-a0 final-b0 views-a0 views-b0 signoff-a0 signoff-b0 vt-mix fp-check-a0 fp-check-b0 \
  fp-check-final-a0 fp-check-final-b0 \
  pin-check clock-report-a0 clock-report-b0 scan-shift-a0 scan-shift-b0 xcheck $(ECO1_STEPS) $(FAST_STEPS)

.PHONY: signoff signoff-a0 signoff-b0
signoff-a0: $(BUILD)/ifr_a0/final.gds views-a0
	signoff run signoff/ifr_a0.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ifr_a0

signoff-b0: $(BUILD)/ifr_b0/final.gds views-b0
	signoff run signoff/ifr_b0.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ifr_b0

# RELEASED VIEWS
# LEF and Liberty of each revision are committed under views/, and sign-off proves them equal to the built ones.
RELEASED_VIEWS := ifr_engine.lef ifr_engine_ss.lib ifr_engine_tt.lib ifr_engine_ff.lib

.PHONY: released-views
released-views: views
	for revision in $(FLOW_REVISIONS); do \
	    mkdir -p views/ifr_$$revision; \
	    for view in $(RELEASED_VIEWS); do cp $(BUILD)/ifr_$$revision/views/$$view views/ifr_$$revision/; done; \
	done

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "== $$step"; start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$step; then result=passed; passed=$$((passed + 1)); \
	    else result=FAILED; failed=$$((failed + 1)); fi; \
	    echo "== $$step $$result after $$((SECONDS - start)) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# RELEASE
# The whole sign-off under the release bars, and the DRC deck on further draws of windows for each revision.
# Nothing may be open. A release run compares the figures with runs/signoff.csv and can't write it, so after a
# change that moves them the record is renewed first by make record, in a run of its own.
DRC_SEEDS := 2 3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRC_LEVELS := a0 b0 a0_eco1 b0_eco1 a0_fast b0_fast
RELEASE_STEPS := $(SIGNOFF_STEPS) $(addprefix drc-draws-,$(DRC_LEVELS))

# level, its GDS
.PHONY: release $(addprefix drc-draws-,$(DRC_LEVELS))
define drc_draws
drc-draws-$(1): $(2)
	@mkdir -p $(BUILD)/drc; status=0; for seed in $(DRC_SEEDS); do \
	    signoff run signoff/ifr_$(1).toml -j $(SIGNOFF_JOBS) --only drc --seed $$$$seed \
	        --out $(BUILD)/drc/ifr_$(1)_$$$$seed > $(BUILD)/drc/ifr_$(1)_$$$$seed.log 2>&1 || status=1; \
	    tail -n 4 $(BUILD)/drc/ifr_$(1)_$$$$seed.log; \
	done; \
	$(KLAYOUT_PYTHON) scripts/drc_windows.py $(BUILD)/signoff/ifr_$(1) \
	    $(foreach seed,$(DRC_SEEDS),$(BUILD)/drc/ifr_$(1)_$(seed)) || status=1; \
	exit $$$$status
endef
$(foreach level,a0 b0 a0_eco1 b0_eco1,$(eval $(call drc_draws,$(level),$(BUILD)/ifr_$(level)/final.gds)))
$(foreach revision,a0 b0,$(eval $(call drc_draws,$(revision)_fast,fast-final-$(revision))))

.PHONY: record
record:
	$(MAKE) --no-print-directory signoff-a0 SIGNOFF_FLAGS=--record
	$(MAKE) --no-print-directory signoff-b0 SIGNOFF_FLAGS=--record
	$(MAKE) --no-print-directory signoff-a0-eco1 SIGNOFF_FLAGS=--record
	$(MAKE) --no-print-directory signoff-b0-eco1 SIGNOFF_FLAGS=--record
	$(MAKE) --no-print-directory signoff-a0-fast SIGNOFF_FLAGS=--record
	$(MAKE) --no-print-directory signoff-b0-fast SIGNOFF_FLAGS=--record

release:
	@passed=0; failed=0; \
	for step in $(RELEASE_STEPS); do \
	    echo "== $$step"; start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$step SIGNOFF_FLAGS=--release; then \
	        result=passed; passed=$$((passed + 1)); \
	    else result=FAILED; failed=$$((failed + 1)); fi; \
	    echo "== $$step $$result after $$((SECONDS - start)) s"; \
	done; \
	echo "== $(words $(RELEASE_STEPS)) steps after $$SECONDS s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# CI
# Every step runs, also after one has failed, and the last line counts them.
CI_FAST_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS := signoff-ci signoff-ci-eco1 synth vt-mix place-a0 place-b0 equiv equiv-fault signoff-early-a0 signoff-early-b0 \
  fp-check-a0 fp-check-b0 pin-check signoff-ci-fast e5-bench fast-place-a0 fast-place-b0 signoff-early-a0-fast \
  signoff-early-b0-fast fast-fp-check-a0 fast-fp-check-b0 fast-pin-check

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$step; then result=passed; passed=$$((passed + 1)); \
	    else result=FAILED; failed=$$((failed + 1)); fi; \
	    echo "== $$step $$result after $$((SECONDS - start)) s"; \
	done; \
	echo "== $(words $(CI_STEPS)) steps after $$SECONDS s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# CLEAN
.PHONY: clean
clean:
	rm -rf $(BUILD)/*
