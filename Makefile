SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth

NUM_CLASSES ?= 4
THREADS ?= 8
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
# The layout stages come from flow/stages.mk. Without it, each stage target stops with a message.
ifneq ($(wildcard flow/stages.mk),)
include flow/stages.mk
else
FLOW_STAGES := floorplan place cts route final views
.PHONY: $(FLOW_STAGES)
$(FLOW_STAGES):
	@echo "$@: flow/stages.mk is not in this checkout" >&2
	@exit 1
endif

# TESTBENCH
.PHONY: bench
bench: $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	while read -r plusargs; do \
	    echo "run $$plusargs"; \
	    $(call simulate,$(BENCH_TOP),$(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES),$$plusargs); \
	done

# SIGN-OFF
# CI judges the constraints on the placed DEF once the flow gives one (flow/stages.mk sets EARLY_A0 and EARLY_B0),
# and on the netlist before that.
CI_CHECKS ?= lock,design,bench
EARLY_A0 ?= $(NETLIST)
EARLY_B0 ?= $(NETLIST)

.PHONY: signoff-ci signoff-early
signoff-ci:
	signoff run signoff/ifr_a0.toml -j $(THREADS) --only $(CI_CHECKS) --out $(BUILD)/signoff_ci/ifr_a0

signoff-early: $(EARLY_A0) $(EARLY_B0)
	signoff run signoff/ifr_a0.toml -j $(THREADS) --early $(EARLY_A0) --out $(BUILD)/signoff_early/ifr_a0
	signoff run signoff/ifr_b0.toml -j $(THREADS) --early $(EARLY_B0) --out $(BUILD)/signoff_early/ifr_b0

# CI
.PHONY: ci
ci: signoff-ci synth vt-mix signoff-early

# CLEAN
.PHONY: clean
clean:
	rm -rf $(BUILD)/*
