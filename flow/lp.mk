# RELEASE 1.5: THE POWER-RECOVERED STEPPING LP OF THE FAST GRADE
# Release 1.3's sources with eco/lp1.patch on top in a copy under build/lp/src, synthesized by the fast grade's
# script and laid out by the same stages in the fast outlines, in build/lp/ifr_<revision>. The stepping's own
# settings (flow/lp.tcl) switch on the gated macro tree, so that no other level changes.
LP := $(BUILD)/lp
LP_SRC := $(LP)/src
LP_PATCHES := $(ECO2_PATCHES) eco/lp1.patch
LP_NETLIST := $(LP)/synth/ifr_engine.v
LP_RTL := $(addprefix $(LP_SRC)/,$(RTL_FILES))
LP_BENCH_FILES := $(addprefix $(LP_SRC)/,$(BENCH_FILES))

$(LP)/src.inputs: FORCE
	$(call stamp,$@,$(LP_PATCHES) scripts/eco_design.py scripts/fast_design.py $(shell git ls-files $(ECO1_COPIED) 2>/dev/null || find $(ECO1_COPIED) -type f),lp src)

$(LP)/design.json: $(LP)/src.inputs
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r $(ECO1_COPIED) $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
	    patch -d $(LP_SRC) -p1 --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py design.json $(LP_SRC) $@.copy
	python3 scripts/fast_design.py $@.copy $@
	rm $@.copy

$(LP)/synth/inputs.sha256: $(LP)/design.json FORCE
	$(call stamp,$@,$(LP_RTL) $(FAST_SDC) tools/synth.tcl tools/tools.mk,NUM_CLASSES=$(NUM_CLASSES))

$(LP_NETLIST): SYNTH_DIR := $(LP)/synth
$(LP_NETLIST): RTL_FILES := $(LP_RTL)
$(LP_NETLIST): SYNTH_SDC := $(FAST_SDC)
$(LP_NETLIST): $(LP)/synth/inputs.sha256
	$(synthesize)

.PHONY: lp-src lp-synth lp-bench lp-vt-mix lp-xcheck
lp-src: $(LP)/design.json
lp-synth: $(LP_NETLIST)

# release 1.3's bench on the LP sources, at the fast clock
lp-bench: $(LP)/design.json
	python3 -c 'import json; print("\n".join(json.load(open("$(LP)/design.json"))["bench"]["plusargs"]))' | \
	while read -r plusargs; do \
	    echo "run $$plusargs"; \
	    $(call simulate,$(BENCH_TOP),$(LP_RTL) $(MACRO_MODELS) $(LP_BENCH_FILES),$$plusargs +period_ns=0.909) \
	        > $(LP)/bench.log 2>&1; \
	    tail -n 3 $(LP)/bench.log; \
	    $(call bench_verdict,$(LP)/bench.log); \
	done

# GATING ASSERTIONS
# The workload run on a copy whose write buffer gate takes the write enable in place of the select must stop on
# the gate's assertion, on the first read of the buffer.
LP_PLANTED := $(LP)/planted
LP_PLANTED_RTL := $(addprefix $(LP_PLANTED)/,$(RTL_FILES))

.PHONY: lp-gate-assertion-planted
lp-gate-assertion-planted: $(LP)/design.json
	rm -rf $(LP_PLANTED) && cp -r $(LP_SRC) $(LP_PLANTED)
	sed -i 's/^  assign clock_enable = ce;$$/  assign clock_enable = we;/' $(LP_PLANTED)/rtl/ifr_sram_64x256.sv
	grep -q 'assign clock_enable = we;' $(LP_PLANTED)/rtl/ifr_sram_64x256.sv
	$(call simulate,$(BENCH_TOP),$(LP_PLANTED_RTL) $(MACRO_MODELS) $(addprefix $(LP_PLANTED)/,$(BENCH_FILES)),\
	    +test=workload +period_ns=0.909) > $(LP_PLANTED)/bench.log 2>&1 || true
	grep -m 3 'a_select_clocked' $(LP_PLANTED)/bench.log \
	    || { echo "the planted gate enable passed the workload run"; tail -n 5 $(LP_PLANTED)/bench.log; exit 1; }
	if test "$$(tail -n 1 $(LP_PLANTED)/bench.log)" = "BENCH PASS"; then \
	    echo "the bench passed with the planted gate enable"; exit 1; fi
	@echo "PLANTED GATE ENABLE CAUGHT"

lp-vt-mix: $(LP_NETLIST)
	python3 scripts/vt_mix.py $(LP_NETLIST)

lp-xcheck: $(LP)/design.json
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(LP_RTL)" XCHECK_DIR=$(LP)/xcheck

# LAYOUT
# make lp-TARGET runs any layout target of flow/stages.mk and flow/post.mk (lp-place-a0, lp-final-b0,
# lp-fp-check-final-a0, ...) on the LP netlist, in build/lp.
LP_LAYOUT := FLOW_BUILD=$(LP) FLOW_NETLIST=$(LP_NETLIST) FLOW_SDC=$(FAST_SDC) FLOW_GRADE=fast FLOW_STEPPING=lp \
  FUNC_SDC=$(FAST_FUNC_SDC)

lp-%: $(LP_NETLIST) FORCE
	$(MAKE) --no-print-directory $* $(LP_LAYOUT)

# OWN CHECKS
LP_LEVELS := a0_lp b0_lp
lp_env = REVISION=$(call flow_upper,$(1)) RESULTS=$(LP)/ifr_$(1) NETLIST=$(LP_NETLIST) FLOW_SDC=$(FAST_SDC) GRADE=fast \
  FUNC_SDC=$(FAST_FUNC_SDC) STEPPING=lp

define lp_level
.PHONY: signoff-$(1)-lp pin-check-$(1)-lp pin-check-placed-$(1)-lp lp-equiv-$(1) signoff-early-$(1)-lp \
  lp-macro-paths-$(1)
signoff-$(1)-lp: lp-final-$(1) lp-views-$(1) lp-src
	signoff run signoff/ifr_$(1)_lp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ifr_$(1)_lp

# every pin where the fast level has it
pin-check-$(1)-lp: lp-final-$(1) fast-final-$(1)
	$(PYTHON) scripts/pin_check.py --same $(FAST)/ifr_$(1)/final.def $(LP)/ifr_$(1)/final.def

pin-check-placed-$(1)-lp: lp-place-$(1) fast-place-$(1)
	$(PYTHON) scripts/pin_check.py --same $(FAST)/ifr_$(1)/5_stitch.def $(LP)/ifr_$(1)/5_stitch.def

# the stitched netlist against the LP RTL
lp-equiv-$(1): RTL_FILES := $(LP_RTL)
lp-equiv-$(1): SYNTH_DIR := $(LP)/synth
lp-equiv-$(1): lp-place-$(1)
	$$(call equivalence,$(LP)/ifr_$(1)/5_stitch.v,$(LP)/equiv_$(1))

# Macro clock arrivals and the paths around the macros, the gate enables and tag-to-compare included, at
# placement, after the tree and on the final layout's extraction.
lp-macro-paths-$(1): lp-views-$(1)
	for stage in 5_stitch 6_cts final; do \
	    env PATHS_DB=$(LP)/ifr_$(1)/$$$$stage.odb \
	    $$$$(test $$$$stage = 5_stitch && echo PATHS_IDEAL=1) \
	    $$$$(test $$$$stage = final && echo PATHS_SPEF=$(LP)/ifr_$(1)/views/ifr_engine.spef PATHS_SDC=$(FAST_FUNC_SDC)) \
	    $(call lp_env,$(1)) $$(PNR) -exit -no_init -log $(LP)/ifr_$(1)/macro_paths_$$$$stage.log scripts/macro_paths.tcl \
	    > /dev/null || exit 1; \
	    echo "== $$$$stage"; sed -n '/^macro  /,/^macro gates:/p' $(LP)/ifr_$(1)/macro_paths_$$$$stage.log; \
	done

signoff-early-$(1)-lp: lp-place-$(1)
	signoff run signoff/ifr_$(1)_lp.toml -j $(SIGNOFF_JOBS) --early $(LP)/ifr_$(1)/5_stitch.def \
	  --out $(BUILD)/ci/early_$(1)_lp
endef
$(foreach revision,$(FLOW_REVISIONS),$(eval $(call lp_level,$(revision))))

# A0 against B0, as the fast grade's
.PHONY: lp-pin-check lp-pin-check-planted lp-vt-mix-final released-views-lp
lp-pin-check: lp-final-a0 lp-final-b0
	$(PYTHON) scripts/pin_check.py $(LP)/ifr_a0/final.def $(LP)/ifr_b0/final.def

# the pin check seen failing on a copy of LP A0 with one pin moved by 0.144 um
lp-pin-check-planted: lp-final-a0 fast-final-a0
	$(PYTHON) scripts/move_pin.py $(LP)/ifr_a0/final.def $(LP)/moved_pin.def 'walk_l1i_addr[0]' 144
	if $(PYTHON) scripts/pin_check.py --same $(FAST)/ifr_a0/final.def $(LP)/moved_pin.def \
	    > $(LP)/moved_pin.log 2>&1; then \
	    echo "the pin check passed a layout with a moved pin"; exit 1; fi
	cat $(LP)/moved_pin.log
	grep -q 'walk_l1i_addr\[0\]' $(LP)/moved_pin.log
	rm $(LP)/moved_pin.def

lp-vt-mix-final: lp-final-a0 lp-final-b0
	python3 scripts/vt_mix.py $(LP)/ifr_a0/final.v
	python3 scripts/vt_mix.py $(LP)/ifr_b0/final.v

released-views-lp: lp-views-a0 lp-views-b0
	for revision in $(FLOW_REVISIONS); do \
	    mkdir -p views/ifr_$${revision}_lp; \
	    for view in $(RELEASED_VIEWS); do cp $(LP)/ifr_$${revision}/views/$$view views/ifr_$${revision}_lp/; done; \
	done

# RELEASE STEPS
LP_STEPS := lp-final-a0 lp-final-b0 lp-views-a0 lp-views-b0 signoff-a0-lp signoff-b0-lp lp-bench \
  lp-gate-assertion-planted lp-vt-mix lp-vt-mix-final lp-fp-check-a0 lp-fp-check-b0 lp-fp-check-final-a0 \
  lp-fp-check-final-b0 pin-check-a0-lp pin-check-b0-lp lp-pin-check lp-pin-check-planted lp-clock-report-a0 \
  lp-clock-report-b0 lp-scan-shift-a0 lp-scan-shift-b0 lp-grant-report-a0 lp-grant-report-b0 lp-xcheck \
  lp-equiv-a0 lp-equiv-b0
LP_BUILD_STEPS := lp-final-% lp-views-%
