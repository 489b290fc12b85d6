# RELEASE 1.3: SURPLUS LINK BEATS DISCARDED, AS A METAL-ONLY ECO ON THE FAST GRADE
# The fast grade's sources (eco/eco1.patch, then eco/fast*.patch) with eco/eco2.patch in a copy under
# build/eco2/src, a design file that differs from the fast grade's only in its files, the copy synthesized
# for 0.909 ns with the unchanged script, and the ECO on each fast revision's final layout in
# build/eco2/ifr_<revision>.
ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(FAST_PATCHES) eco/eco2.patch
ECO2_NETLIST := $(ECO2)/synth/ifr_engine.v
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_BENCH_FILES := $(addprefix $(ECO2_SRC)/,$(BENCH_FILES))

$(ECO2)/src.inputs: FORCE
	$(call stamp,$@,$(ECO2_PATCHES) scripts/eco_design.py scripts/fast_design.py $(shell git ls-files $(ECO1_COPIED) 2>/dev/null || find $(ECO1_COPIED) -type f),eco2 src)

$(ECO2)/design.json: $(ECO2)/src.inputs
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r $(ECO1_COPIED) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	    patch -d $(ECO2_SRC) -p1 --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py design.json $(ECO2_SRC) $@.copy
	python3 scripts/fast_design.py $@.copy $@
	rm $@.copy

$(ECO2)/synth/inputs.sha256: $(ECO2)/design.json FORCE
	$(call stamp,$@,$(ECO2_RTL) $(FAST_SDC) tools/synth.tcl tools/tools.mk,NUM_CLASSES=$(NUM_CLASSES))

$(ECO2_NETLIST): SYNTH_DIR := $(ECO2)/synth
$(ECO2_NETLIST): RTL_FILES := $(ECO2_RTL)
$(ECO2_NETLIST): SYNTH_SDC := $(FAST_SDC)
$(ECO2_NETLIST): $(ECO2)/synth/inputs.sha256
	$(synthesize)

.PHONY: eco2-src eco2-synth eco2-bench
eco2-src: $(ECO2)/design.json
eco2-synth: $(ECO2_NETLIST)

# the release 1.3 copy of the bench on the release 1.3 RTL, at the fast clock
eco2-bench: $(ECO2)/design.json
	python3 -c 'import json; print("\n".join(json.load(open("$(ECO2)/design.json"))["bench"]["plusargs"]))' | \
	while read -r plusargs; do \
	    echo "run $$plusargs"; \
	    $(call simulate,$(BENCH_TOP),$(ECO2_RTL) $(MACRO_MODELS) $(ECO2_BENCH_FILES),$$plusargs +period_ns=0.909) \
	        > $(ECO2)/bench.log 2>&1; \
	    tail -n 3 $(ECO2)/bench.log; \
	    $(call bench_verdict,$(ECO2)/bench.log); \
	done

# EQUIVALENCE
# The ECO netlist of each revision against the release 1.3 RTL, as release 1.0's stitched netlist is proved,
# with the copy's synthesis stages as hints.
define eco2_equiv
.PHONY: eco2-equiv-$(1)
eco2-equiv-$(1): RTL_FILES := $(ECO2_RTL)
eco2-equiv-$(1): SYNTH_DIR := $(ECO2)/synth
eco2-equiv-$(1): $(ECO2_NETLIST)
	$$(call equivalence,$$(or $$(EQUIV2_NETLIST),$(ECO2)/ifr_$(1)/final.v),$(ECO2)/equiv_$(1))
endef
$(foreach revision,$(FLOW_REVISIONS),$(eval $(call eco2_equiv,$(revision))))

# ECO STAGE
# Each fast revision's final layout with the change mapped onto its spare cells: the patch reconnects pins, a
# session that holds every other net routes the opened ones, and their wiring goes back into the patched DEF.
# No cell is added, moved or resized, fill included.
ECO2_SCRIPTS := scripts/eco2_patch.py scripts/eco2_splice.py flow/eco2.tcl flow/eco2_route.tcl flow/eco2_final.tcl \
  flow/settings.tcl flow/fast.tcl
eco2_dir = $(ECO2)/ifr_$(1)
eco2_start = $(FAST)/ifr_$(1)
eco2_env = REVISION=$(call flow_upper,$(1)) RESULTS=$(call eco2_dir,$(1)) NETLIST=$(ECO2_NETLIST) \
  FLOW_SDC=$(FAST_SDC) GRADE=fast FUNC_SDC=$(FAST_FUNC_SDC)
# pins that the change rewires, for the slack table
ECO2_TIMING_PINS := _49829_/B _54855_/B _54986_/A _37132_/E _37143_/A1 _49827_/Y _54852_/Y _37131_/Y _37142_/Y

define eco2_revision
$(call eco2_dir,$(1))/eco2.inputs: fast-final-$(1) $(ECO2_NETLIST) FORCE
	@mkdir -p $(call eco2_dir,$(1))
	$$(call stamp,$$@,$(call eco2_start,$(1))/final.def $(call eco2_start,$(1))/final.v $(ECO2_NETLIST) \
	  $(ECO2_SCRIPTS),eco2 $(1))

$(call eco2_dir,$(1))/final.odb: $(call eco2_dir,$(1))/eco2.inputs
	python3 scripts/eco2_patch.py $(call eco2_start,$(1))/final.v $(call eco2_start,$(1))/final.def \
	  $(call eco2_dir,$(1))/patch.tcl --record $(call eco2_dir,$(1))/eco2_changes.tsv
	ECO_START=$(call eco2_start,$(1))/final.odb ECO_PATCH=$(call eco2_dir,$(1))/patch.tcl $(call eco2_env,$(1)) \
	  $$(PNR) -exit -no_init -threads $(THREADS) -log $(call eco2_dir,$(1))/eco2.log flow/eco2.tcl
	$(call eco2_env,$(1)) $$(PNR) -exit -no_init -threads $(THREADS) -log $(call eco2_dir,$(1))/eco2_route.log \
	  flow/eco2_route.tcl
	grep -q '^router violations: 0$$$$' $(call eco2_dir,$(1))/eco2_route.log
	python3 scripts/eco2_splice.py $(call eco2_start,$(1))/final.def $(call eco2_dir,$(1))/eco2_patched.def \
	  $(call eco2_dir,$(1))/eco2_routed.def $(call eco2_dir,$(1))/eco2_opened_nets.txt $(call eco2_dir,$(1))/final.def
	$(call eco2_env,$(1)) $$(PNR) -exit -no_init -threads $(THREADS) -log $(call eco2_dir,$(1))/eco2_final.log \
	  flow/eco2_final.tcl

$(call eco2_dir,$(1))/gds.inputs: $(call eco2_dir,$(1))/final.odb flow/gds.py FORCE
	$$(call stamp,$$@,$(call eco2_dir,$(1))/final.def flow/gds.py,gds)

$(call eco2_dir,$(1))/final.gds: $(call eco2_dir,$(1))/gds.inputs
	$(KLAYOUT) -zz -rd def=$(call eco2_dir,$(1))/final.def -rd out=$$@ -r flow/gds.py \
	  > $(call eco2_dir,$(1))/gds.log 2>&1 || { tail -n 20 $(call eco2_dir,$(1))/gds.log; exit 1; }

# slack of the changed paths on release 1.2's layout and on the ECO layout
$(call eco2_dir,$(1))/timing_after.tsv: $(call eco2_dir,$(1))/final.odb flow/eco2_timing.tcl $(POST_TCL) $(FAST_FUNC_SDC)
	for stage in before after; do \
	    database=$$$$(test $$$$stage = before && echo $(call eco2_start,$(1))/final.odb || echo $(call eco2_dir,$(1))/final.odb); \
	    TIMING_DB=$$$$database TIMING_LABEL="ECO 1.3 $$$$stage" TIMING_TABLE=$(call eco2_dir,$(1))/timing_$$$$stage.tsv \
	      TIMING_PINS="$(ECO2_TIMING_PINS)" $(call eco2_env,$(1)) $$(PNR) -exit -no_init -threads $(THREADS) \
	      -log $(call eco2_dir,$(1))/timing_$$$$stage.log flow/eco2_timing.tcl || exit 1; \
	done
	paste $(call eco2_dir,$(1))/timing_before.tsv $(call eco2_dir,$(1))/timing_after.tsv

# hand-off views, one session a corner
$(call eco2_dir,$(1))/views/ifr_engine.lef: $(call eco2_dir,$(1))/final.odb flow/views.tcl $(POST_TCL) $(FAST_FUNC_SDC)
	VIEW_TARGET=eco2-views-$(1) $(call eco2_env,$(1)) $$(PNR) -exit -no_init -log $(call eco2_dir,$(1))/views.log \
	  flow/views.tcl

$(foreach corner,$(VIEW_CORNERS),
$(call eco2_dir,$(1))/views/ifr_engine_$(corner).lib: $(call eco2_dir,$(1))/views/ifr_engine.lef
	VIEW_CORNER=$(corner) VIEW_TARGET=eco2-views-$(1) $(call eco2_env,$(1)) $$(PNR) -exit -no_init \
	  -log $(call eco2_dir,$(1))/views_$(corner).log flow/views.tcl
)

# OWN CHECKS ON THE ECO LAYOUT
$(call eco2_dir,$(1))/clock_report.log: $(call eco2_dir,$(1))/views/ifr_engine.lef $(FAST_FUNC_SDC) $(POST_TCL)
	CLOCK_REPORT_DB=$(call eco2_dir,$(1))/final.odb CLOCK_REPORT_SPEF=$(call eco2_dir,$(1))/views/ifr_engine.spef \
	  $(call eco2_env,$(1)) $$(PNR) -exit -no_init -log $$@.run scripts/clock_report.tcl
	mv $$@.run $$@

$(call eco2_dir,$(1))/grant_report.log: $(call eco2_dir,$(1))/views/ifr_engine.lef scripts/grant_report.tcl \
  $(FAST_FUNC_SDC) $(POST_TCL)
	GRANT_REPORT_DB=$(call eco2_dir,$(1))/final.odb GRANT_REPORT_SPEF=$(call eco2_dir,$(1))/views/ifr_engine.spef \
	  $(call eco2_env,$(1)) $$(PNR) -exit -no_init -log $$@.run scripts/grant_report.tcl
	mv $$@.run $$@

$(call eco2_dir,$(1))/scan_shift/result.log: $(call eco2_dir,$(1))/final.odb scripts/scan_shift.py $(MACRO_MODELS)
	$(PYTHON) scripts/scan_shift.py $(call eco2_dir,$(1))/final.v $(call eco2_dir,$(1))/scan_shift $(MACRO_MODELS)
	$$(call simulate_gates,scan_shift_tb,,-f $(call eco2_dir,$(1))/scan_shift/scan_shift.f,) > $$@.run 2>&1 \
	  || { tail -n 20 $$@.run; exit 1; }
	mv $$@.run $$@

.PHONY: eco2-$(1) eco2-timing-$(1) eco2-views-$(1) eco2-clock-report-$(1) eco2-grant-report-$(1) \
  eco2-scan-shift-$(1) eco2-fp-check-final-$(1) eco2-pin-check-$(1) eco2-net-check-$(1) signoff-$(1)-fast-eco2
eco2-$(1): $(call eco2_dir,$(1))/final.gds
eco2-timing-$(1): $(call eco2_dir,$(1))/timing_after.tsv
eco2-views-$(1): $(call eco2_dir,$(1))/views/ifr_engine.lef \
  $(foreach corner,$(VIEW_CORNERS),$(call eco2_dir,$(1))/views/ifr_engine_$(corner).lib)
eco2-clock-report-$(1): $(call eco2_dir,$(1))/clock_report.log
eco2-grant-report-$(1): $(call eco2_dir,$(1))/grant_report.log
eco2-scan-shift-$(1): $(call eco2_dir,$(1))/scan_shift/result.log

# floorplan targets with the spares that the change left unused
eco2-fp-check-final-$(1): $(call eco2_dir,$(1))/final.odb
	CHECK_DB=$(call eco2_dir,$(1))/final.odb CHECK_STAGE=final $(call eco2_env,$(1)) $$(PNR) -exit -no_init \
	  -log $(call eco2_dir,$(1))/fp_check_final.log scripts/fp_check.tcl

# every pin where release 1.2 has it
eco2-pin-check-$(1): $(call eco2_dir,$(1))/final.odb
	$(PYTHON) scripts/pin_check.py --same $(call eco2_start,$(1))/final.def $(call eco2_dir,$(1))/final.def

# every net's connections and wires against release 1.2's layout
eco2-net-check-$(1): $(call eco2_dir,$(1))/final.odb
	$(PYTHON) scripts/net_wires.py $(call eco2_start,$(1))/final.def $(call eco2_dir,$(1))/final.def \
	  $(call eco2_dir,$(1))/eco2_opened_nets.txt $(call eco2_dir,$(1))/net_wires.txt

signoff-$(1)-fast-eco2: $(call eco2_dir,$(1))/final.gds eco2-views-$(1) eco2-src
	signoff run signoff/ifr_$(1)_fast_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ifr_$(1)_fast_eco2
endef
$(foreach revision,$(FLOW_REVISIONS),$(eval $(call eco2_revision,$(revision))))

# fast A0 against fast B0 after the change
.PHONY: eco2-pin-check eco2-vt-mix eco2-xcheck released-views-eco2
eco2-pin-check: $(call eco2_dir,a0)/final.odb $(call eco2_dir,b0)/final.odb
	$(PYTHON) scripts/pin_check.py $(call eco2_dir,a0)/final.def $(call eco2_dir,b0)/final.def

eco2-vt-mix: $(call eco2_dir,a0)/final.odb $(call eco2_dir,b0)/final.odb
	python3 scripts/vt_mix.py $(ECO2_NETLIST)
	python3 scripts/vt_mix.py $(call eco2_dir,a0)/final.v
	python3 scripts/vt_mix.py $(call eco2_dir,b0)/final.v

# the four-state check on the release 1.3 sources
eco2-xcheck: $(ECO2)/design.json
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(ECO2_RTL)" XCHECK_DIR=$(ECO2)/xcheck

# RELEASED VIEWS OF RELEASE 1.3
released-views-eco2: eco2-views-a0 eco2-views-b0
	for revision in $(FLOW_REVISIONS); do \
	    mkdir -p views/ifr_$${revision}_fast_eco2; \
	    for view in $(RELEASED_VIEWS); do cp $(ECO2)/ifr_$${revision}/views/$$view views/ifr_$${revision}_fast_eco2/; done; \
	done
