# RELEASE 1.1 ECO
# eco/eco1.patch applied to a copy of the sources, the copy's netlist, and the
# ECO stage on release 1.0's final database of each revision.
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_COPIED := rtl macros model tb tests design.json
ECO1_NETLIST := $(ECO1)/synth/ifr_engine.v
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

$(ECO1)/src.inputs: FORCE
	$(call stamp,$@,eco/eco1.patch scripts/eco_design.py $(shell git ls-files $(ECO1_COPIED) 2>/dev/null || find $(ECO1_COPIED) -type f),src)

$(ECO1)/design.json: $(ECO1)/src.inputs
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch -r - < eco/eco1.patch
	python3 scripts/eco_design.py design.json $(ECO1_SRC) $@

$(ECO1)/synth/inputs.sha256: $(ECO1)/design.json FORCE
	$(call stamp,$@,$(ECO1_RTL) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk,NUM_CLASSES=$(NUM_CLASSES))

$(ECO1_NETLIST): SYNTH_DIR := $(ECO1)/synth
$(ECO1_NETLIST): RTL_FILES := $(ECO1_RTL)
$(ECO1_NETLIST): $(ECO1)/synth/inputs.sha256
	$(synthesize)

.PHONY: eco1-src eco1-synth eco1-bench eco1-bench-ready pin-check-eco1
eco1-src: $(ECO1)/design.json
eco1-bench-ready: $(ECO1)/design.json
eco1-synth: $(ECO1_NETLIST)

# the 1.1 bench on the 1.1 RTL
eco1-bench: $(ECO1)/design.json
	python3 -c 'import json; print("\n".join(json.load(open("$(ECO1)/design.json"))["bench"]["plusargs"]))' | \
	while read -r plusargs; do \
	    echo "run $$plusargs"; \
	    $(call simulate,$(BENCH_TOP),$(ECO1_RTL) $(MACRO_MODELS) \
	        $(addprefix $(ECO1_SRC)/,$(BENCH_FILES)),$$plusargs) > $(ECO1)/bench.log 2>&1; \
	    tail -n 3 $(ECO1)/bench.log; \
	    $(call bench_verdict,$(ECO1)/bench.log); \
	done

# ECO STAGE
# revision
define eco1_revision
$(call flow_dir,$(1)_eco1)/eco1.inputs: $(call flow_dir,$(1))/final.odb $(ECO1_NETLIST) flow/eco1.tcl \
  scripts/eco1_patch.py $(POST_TCL) $(FLOW_SDC) $(ECO_REPAIR_HOOK) FORCE
	$$(call stamp,$$@,$(call flow_dir,$(1))/final.odb $(call flow_dir,$(1))/final.v $(ECO1_NETLIST) flow/eco1.tcl \
	  scripts/eco1_patch.py $(POST_TCL) $(FLOW_SDC) $(ECO_REPAIR_HOOK),eco1 $(1))

$(call flow_dir,$(1)_eco1)/final.odb: $(call flow_dir,$(1)_eco1)/eco1.inputs
	python3 scripts/eco1_patch.py $(call flow_dir,$(1))/final.v $(ECO1_NETLIST) $(call flow_dir,$(1)_eco1)/patch.tcl
	ECO_START=$(call flow_dir,$(1))/final.odb ECO_PATCH=$(call flow_dir,$(1)_eco1)/patch.tcl \
	  ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) REVISION=$(call flow_upper,$(1)) RESULTS=$(call flow_dir,$(1)_eco1) NETLIST=$(ECO1_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	  $$(PNR) -exit -no_init -log $(call flow_dir,$(1)_eco1)/eco1.log flow/eco1.tcl

$(call flow_dir,$(1)_eco1)/gds.inputs: $(call flow_dir,$(1)_eco1)/final.odb flow/gds.py FORCE
	$$(call stamp,$$@,$(call flow_dir,$(1)_eco1)/final.def flow/gds.py,gds)

$(call flow_dir,$(1)_eco1)/final.gds: $(call flow_dir,$(1)_eco1)/gds.inputs
	$(KLAYOUT) -zz -rd def=$(call flow_dir,$(1)_eco1)/final.def -rd out=$$@ -r flow/gds.py \
	  > $(call flow_dir,$(1)_eco1)/gds.log 2>&1 || { tail -n 20 $(call flow_dir,$(1)_eco1)/gds.log; exit 1; }

# hand-off views, as for release 1.0
$(call flow_dir,$(1)_eco1)/views/ifr_engine.lef: $(call flow_dir,$(1)_eco1)/final.odb flow/views.tcl $(POST_TCL) \
  constraints/func.sdc
	VIEW_TARGET=views-$(1)-eco1 REVISION=$(call flow_upper,$(1)) RESULTS=$(call flow_dir,$(1)_eco1) \
	  NETLIST=$(ECO1_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	  $$(PNR) -exit -no_init -log $(call flow_dir,$(1)_eco1)/views.log flow/views.tcl

$(foreach corner,$(VIEW_CORNERS),
$(call flow_dir,$(1)_eco1)/views/ifr_engine_$(corner).lib: $(call flow_dir,$(1)_eco1)/views/ifr_engine.lef
	VIEW_CORNER=$(corner) VIEW_TARGET=views-$(1)-eco1 REVISION=$(call flow_upper,$(1)) \
	  RESULTS=$(call flow_dir,$(1)_eco1) NETLIST=$(ECO1_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	  $$(PNR) -exit -no_init -log $(call flow_dir,$(1)_eco1)/views_$(corner).log flow/views.tcl
)

# own checks on the ECO layout
$(call flow_dir,$(1)_eco1)/clock_report.log: $(call flow_dir,$(1)_eco1)/views/ifr_engine.lef constraints/func.sdc \
  $(POST_TCL)
	CLOCK_REPORT_DB=$(call flow_dir,$(1)_eco1)/final.odb \
	  CLOCK_REPORT_SPEF=$(call flow_dir,$(1)_eco1)/views/ifr_engine.spef REVISION=$(call flow_upper,$(1)) \
	  RESULTS=$(call flow_dir,$(1)_eco1) NETLIST=$(ECO1_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	  $$(PNR) -exit -no_init -log $$@.run scripts/clock_report.tcl
	mv $$@.run $$@

$(call flow_dir,$(1)_eco1)/scan_shift/result.log: $(call flow_dir,$(1)_eco1)/final.odb scripts/scan_shift.py \
  $(MACRO_MODELS)
	$(PYTHON) scripts/scan_shift.py $(call flow_dir,$(1)_eco1)/final.v $(call flow_dir,$(1)_eco1)/scan_shift \
	  $(MACRO_MODELS)
	$$(call simulate_gates,scan_shift_tb,,-f $(call flow_dir,$(1)_eco1)/scan_shift/scan_shift.f,) > $$@.run 2>&1 \
	  || { tail -n 20 $$@.run; exit 1; }
	mv $$@.run $$@

.PHONY: eco1-$(1) views-$(1)-eco1 signoff-$(1)-eco1 clock-report-$(1)-eco1 scan-shift-$(1)-eco1 \
  fp-check-final-$(1)-eco1 pin-check-$(1)-eco1 net-check-$(1)-eco1
eco1-$(1): $(call flow_dir,$(1)_eco1)/final.gds
views-$(1)-eco1: $(call flow_dir,$(1)_eco1)/views/ifr_engine.lef \
  $(foreach corner,$(VIEW_CORNERS),$(call flow_dir,$(1)_eco1)/views/ifr_engine_$(corner).lib)
clock-report-$(1)-eco1: $(call flow_dir,$(1)_eco1)/clock_report.log
scan-shift-$(1)-eco1: $(call flow_dir,$(1)_eco1)/scan_shift/result.log

fp-check-final-$(1)-eco1: $(call flow_dir,$(1)_eco1)/final.odb
	CHECK_DB=$(call flow_dir,$(1)_eco1)/final.odb CHECK_STAGE=final REVISION=$(call flow_upper,$(1)) \
	  RESULTS=$(call flow_dir,$(1)_eco1) NETLIST=$(ECO1_NETLIST) FLOW_SDC=$(FLOW_SDC) \
	  $$(PNR) -exit -no_init -log $(call flow_dir,$(1)_eco1)/fp_check_final.log scripts/fp_check.tcl

# every net's connections and wires against release 1.0's layout
net-check-$(1)-eco1: $(call flow_dir,$(1)_eco1)/final.odb $(call flow_dir,$(1))/final.odb
	$(PYTHON) scripts/net_wires.py $(call flow_dir,$(1))/final.def $(call flow_dir,$(1)_eco1)/final.def \
	  $(call flow_dir,$(1)_eco1)/eco1_opened_nets.txt $(call flow_dir,$(1)_eco1)/net_wires.txt

pin-check-$(1)-eco1: $(call flow_dir,$(1)_eco1)/final.odb $(call flow_dir,$(1))/final.odb
	$(PYTHON) scripts/pin_check.py --same $(call flow_dir,$(1))/final.def $(call flow_dir,$(1)_eco1)/final.def

signoff-$(1)-eco1: $(call flow_dir,$(1)_eco1)/final.gds views-$(1)-eco1 eco1-bench-ready
	signoff run signoff/ifr_$(1)_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ifr_$(1)_eco1
endef

$(foreach revision,$(FLOW_REVISIONS),$(eval $(call eco1_revision,$(revision))))

pin-check-eco1: $(call flow_dir,a0_eco1)/final.odb $(call flow_dir,b0_eco1)/final.odb
	$(PYTHON) scripts/pin_check.py $(call flow_dir,a0_eco1)/final.def $(call flow_dir,b0_eco1)/final.def

# RELEASED VIEWS OF RELEASE 1.1
.PHONY: released-views-eco1
released-views-eco1: views-a0-eco1 views-b0-eco1
	for revision in $(FLOW_REVISIONS); do \
	    mkdir -p views/ifr_$${revision}_eco1; \
	    for view in $(RELEASED_VIEWS); do \
	        cp $(BUILD)/ifr_$${revision}_eco1/views/$$view views/ifr_$${revision}_eco1/; \
	    done; \
	done

# picture of A0's ECO layout, as for release 1.0
.PHONY: placement-image-a0-eco1
placement-image-a0-eco1: $(call flow_dir,a0_eco1)/final.odb scripts/placement_image.py
	$(or $(PYTHON_EXE),python3) scripts/placement_image.py $(call flow_dir,a0_eco1)/final.def \
	  $(call flow_dir,a0_eco1)/placement.png
