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
include tools/power.mk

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
include flow/eco2.mk
include flow/s0.mk
include flow/lp.mk
include flow/power.mk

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
include tests/formal/formal.mk
include tests/formal/gates.mk

# SIGN-OFF
# CI judges the constraints on the placed DEF once the flow gives one (flow/stages.mk sets EARLY_A0 and EARLY_B0),
# and on the netlist before that.
CI_CHECKS ?= lock,design,bench,coverage,mutants
EARLY_A0 ?= $(NETLIST)
EARLY_B0 ?= $(NETLIST)

.PHONY: signoff-ci signoff-ci-eco1 signoff-ci-eco2 signoff-early signoff-early-a0 signoff-early-b0
signoff-ci:
	signoff run signoff/ifr_a0.toml -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out $(BUILD)/ci/so_a0

# the same checks on release 1.1's patched copy of the sources
signoff-ci-eco1: eco1-bench-ready
	signoff run signoff/ifr_a0_eco1.toml -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out $(BUILD)/ci/so_a0_eco1

# and on release 1.3's
signoff-ci-eco2: eco2-src
	signoff run signoff/ifr_a0_fast_eco2.toml -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out $(BUILD)/ci/so_a0_fast_eco2

signoff-early: signoff-early-a0 signoff-early-b0

signoff-early-a0: $(EARLY_A0)
	signoff run signoff/ifr_a0.toml -j $(SIGNOFF_JOBS) --early $(EARLY_A0) --out $(BUILD)/ci/early_a0

signoff-early-b0: $(EARLY_B0)
	signoff run signoff/ifr_b0.toml -j $(SIGNOFF_JOBS) --early $(EARLY_B0) --out $(BUILD)/ci/early_b0

# SIGN-OFF OF RELEASE 1.0
.PHONY: signoff-a0 signoff-b0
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

# RELEASE
# The whole sign-off under the release bars, and the DRC deck on further draws of windows for each level.
# Nothing may be open. A release run compares the figures with runs/signoff.csv and can't write it, so after a
# change that moves them the record is renewed first by make record, in a run of its own.
include flow/release.mk

# CI
# Every step runs, also after one has failed, and the last line counts them.
CI_FAST_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS := signoff-ci signoff-ci-eco1 synth vt-mix place-a0 place-b0 equiv equiv-fault signoff-early-a0 signoff-early-b0 \
  fp-check-a0 fp-check-b0 pin-check signoff-ci-fast e5-bench fast-place-a0 fast-place-b0 signoff-early-a0-fast \
  signoff-early-b0-fast fast-fp-check-a0 fast-fp-check-b0 fast-pin-check signoff-ci-eco2 e5-bench-eco2 \
  eco2-mutant-proof eco2-mutant-proof-planted s0-place-s0 signoff-early-s0 s0-fp-check-s0 s0-pin-check-placed \
  lp-bench lp-gate-assertion-planted lp-place-a0 lp-place-b0 signoff-early-a0-lp signoff-early-b0-lp lp-fp-check-a0 \
  lp-fp-check-b0 pin-check-placed-a0-lp pin-check-placed-b0-lp lp-gate-proof lp-gate-proof-planted survivor-proofs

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
