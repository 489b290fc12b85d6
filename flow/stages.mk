# LAYOUT THROUGH GLOBAL PLACEMENT
# PNR comes from tools/tools.mk. Each stage reads the database of the one
# before it and writes its own database and DEF into build/ifr_<revision>.

FLOW_NETLIST ?= $(or $(NETLIST),build/synth/ifr_engine.v)
FLOW_SDC ?= constraints/flow.sdc
OPENROAD ?= openroad
PYTHON ?= python3

FLOW_REVISIONS := a0 b0
# The compact derivative S0 is laid out by a make of its own (flow/s0.mk), in
# build/s0 for the chosen macro arrangement and outline, build/s0_<arrangement>
# for another arrangement and build/s0_k<scale> for a trial of another outline.
S0_ARRANGEMENT ?= stacked
S0_SCALE ?= 489
S0 := $(or $(BUILD),build)/s0$(if $(filter-out stacked,$(S0_ARRANGEMENT)),_$(S0_ARRANGEMENT))$(if \
  $(filter-out 489,$(S0_SCALE)),_k$(S0_SCALE))
S0_PIN_ORDER := $(S0)/pin_order.txt
# A grade other than the 1.0 GHz one (FLOW_GRADE=fast) adds its settings file, flow/<grade>.tcl, which
# flow/settings.tcl reads last.
# A stepping of a grade (FLOW_STEPPING=lp) adds flow/<stepping>.tcl, read after the grade's.
FLOW_SETTINGS := flow/settings.tcl$(if $(FLOW_GRADE), flow/$(FLOW_GRADE).tcl flow/spares.tcl)$(if $(filter s0,$(FLOW_REVISIONS)), flow/s0.tcl)$(if \
  $(FLOW_STEPPING), flow/$(FLOW_STEPPING).tcl)
FUNC_SDC ?= constraints/func.sdc
flow_script_1_floorplan := flow/floorplan.tcl
flow_script_2_pdn := flow/pdn.tcl
flow_script_3_scan_swap := flow/scan_swap.tcl
flow_script_4_place := flow/place.tcl
flow_script_5_stitch := flow/stitch.tcl

FLOW_BUILD ?= $(or $(BUILD),build)
flow_dir = $(FLOW_BUILD)/ifr_$(1)
flow_env = REVISION=$(call flow_upper,$(1)) RESULTS=$(call flow_dir,$(1)) \
  NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC)$(if $(FLOW_GRADE), GRADE=$(FLOW_GRADE) FUNC_SDC=$(FUNC_SDC))$(if \
  $(filter s0,$(1)), PIN_ORDER=$(S0_PIN_ORDER) S0_ARRANGEMENT=$(S0_ARRANGEMENT) S0_SCALE=$(S0_SCALE) \
  VIEW_TARGET=s0-views-s0)$(if $(FLOW_STEPPING), STEPPING=$(FLOW_STEPPING) VIEW_TARGET=$(FLOW_STEPPING)-views-$(1))
flow_upper = $(subst a,A,$(subst b,B,$(subst s,S,$(1))))

# placed DEF of each revision, for the early sign-off run
PLACED_DEF_a0 := $(call flow_dir,a0)/5_stitch.def
PLACED_DEF_b0 := $(call flow_dir,b0)/5_stitch.def
EARLY_A0 := $(PLACED_DEF_a0)
EARLY_B0 := $(PLACED_DEF_b0)

# STAGES
# A stage depends on a stamp of its inputs' contents, which is rewritten only
# when they change, so that a new checkout with new file dates reruns nothing.
define flow_stage
$(call flow_dir,$(1))/$(2).inputs: $(3) $$(flow_script_$(2)) $(FLOW_SETTINGS) FORCE
	$$(call stamp,$$@,$(3) $$(flow_script_$(2)) $(FLOW_SETTINGS),$(call flow_env,$(1)))

$(call flow_dir,$(1))/$(2).odb: $(call flow_dir,$(1))/$(2).inputs
	@mkdir -p $(call flow_dir,$(1))
	$(call flow_env,$(1)) $$(PNR) -exit -no_init -log $(call flow_dir,$(1))/$(2).log $$(flow_script_$(2))
endef

define flow_revision
$(eval $(call flow_stage,$(1),1_floorplan,$(FLOW_NETLIST)$(if $(filter s0,$(1)), $(S0_PIN_ORDER))))
$(eval $(call flow_stage,$(1),2_pdn,$(call flow_dir,$(1))/1_floorplan.odb))
$(eval $(call flow_stage,$(1),3_scan_swap,$(call flow_dir,$(1))/2_pdn.odb))
$(eval $(call flow_stage,$(1),4_place,$(call flow_dir,$(1))/3_scan_swap.odb $(FLOW_SDC)))
$(eval $(call flow_stage,$(1),5_stitch,$(call flow_dir,$(1))/4_place.odb $(FLOW_SDC)))

$(call flow_dir,$(1))/5_stitch.def: $(call flow_dir,$(1))/5_stitch.odb

.PHONY: place-$(1) fp-check-$(1) path-report-$(1) congestion-$(1) layout-image-$(1)
place-$(1): $(call flow_dir,$(1))/5_stitch.odb

fp-check-$(1): $(call flow_dir,$(1))/5_stitch.odb
	$(call flow_env,$(1)) $$(PNR) -exit -no_init -log $(call flow_dir,$(1))/fp_check.log scripts/fp_check.tcl

# worst setup path of each group that binds the floorplan, at placement
path-report-$(1): $(call flow_dir,$(1))/5_stitch.odb
	$(call flow_env,$(1)) $$(PNR) -exit -no_init -log $(call flow_dir,$(1))/path_report.log scripts/path_report.tcl

congestion-$(1): $(call flow_dir,$(1))/5_stitch.odb
	$(call flow_env,$(1)) $$(PNR) -exit -no_init -log $(call flow_dir,$(1))/congestion.log scripts/congestion.tcl
	$(PYTHON) scripts/congestion.py $(call flow_dir,$(1))/congestion

layout-image-$(1): $(call flow_dir,$(1))/5_stitch.def
	QT_QPA_PLATFORM=offscreen DEF=$(call flow_dir,$(1))/5_stitch.def IMAGE=$(call flow_dir,$(1))/layout.png \
	  $(call flow_env,$(1)) $(OPENROAD) -exit -no_init -no_splash flow/image.tcl
endef

$(foreach revision,$(FLOW_REVISIONS),$(eval $(call flow_revision,$(revision))))

.PHONY: floorplan place fp-check congestion pin-check
floorplan: $(foreach revision,$(FLOW_REVISIONS),$(call flow_dir,$(revision))/2_pdn.odb)
place: $(addprefix place-,$(FLOW_REVISIONS))
fp-check: $(addprefix fp-check-,$(FLOW_REVISIONS))
congestion: $(addprefix congestion-,$(FLOW_REVISIONS))

pin-check: $(PLACED_DEF_a0) $(PLACED_DEF_b0)
	$(PYTHON) scripts/pin_check.py $(PLACED_DEF_a0) $(PLACED_DEF_b0)

# STAGES AFTER GLOBAL PLACEMENT
-include flow/post.mk
