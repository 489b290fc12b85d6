# LAYOUT AFTER GLOBAL PLACEMENT
# Included by flow/stages.mk, whose flow_dir, flow_env and FLOW_REVISIONS it
# uses. Each stage reads the database of the one before it and writes its
# own database, DEF and log into build/ifr_<revision>.

KLAYOUT ?= klayout
POST_TCL := $(FLOW_SETTINGS) flow/corners.tcl flow/clocks.tcl scripts/clock_report.tcl
VIEW_CORNERS := ss tt ff

# revision, stage, database read, script
define post_stage
$(call flow_dir,$(1))/$(2).inputs: $(3) $(4) $(POST_TCL) $(FLOW_SDC) FORCE
	$$(call stamp,$$@,$(3) $(4) $(POST_TCL) $(FLOW_SDC),$(call flow_env,$(1)))

$(call flow_dir,$(1))/$(2).odb: $(call flow_dir,$(1))/$(2).inputs
	$(call flow_env,$(1)) $$(PNR) -exit -no_init -log $(call flow_dir,$(1))/$(2).log $(4)
endef

define post_revision
$(eval $(call post_stage,$(1),6_cts,$(call flow_dir,$(1))/5_stitch.odb,flow/cts.tcl))
$(eval $(call post_stage,$(1),7_grt,$(call flow_dir,$(1))/6_cts.odb,flow/grt.tcl))
$(eval $(call post_stage,$(1),8_route,$(call flow_dir,$(1))/7_grt.odb,flow/drt.tcl))
$(eval $(call post_stage,$(1),9_eco,$(call flow_dir,$(1))/8_route.odb,flow/eco.tcl))
$(eval $(call post_stage,$(1),final,$(call flow_dir,$(1))/9_eco.odb,flow/finish.tcl))

# GDS
# final.odb stands for the DEF and netlist that the same stage writes.
$(call flow_dir,$(1))/gds.inputs: $(call flow_dir,$(1))/final.odb flow/gds.py FORCE
	$$(call stamp,$$@,$(call flow_dir,$(1))/final.def flow/gds.py,gds)

$(call flow_dir,$(1))/final.gds: $(call flow_dir,$(1))/gds.inputs
	$(KLAYOUT) -zz -rd def=$(call flow_dir,$(1))/final.def -rd out=$$@ -r flow/gds.py \
	  > $(call flow_dir,$(1))/gds.log 2>&1 || { tail -n 20 $(call flow_dir,$(1))/gds.log; exit 1; }

# HAND-OFF VIEWS
# One session writes LEF, netlist, SPEF and SDC, and then one for each corner
# its Liberty on that SPEF.
$(call flow_dir,$(1))/views/ifr_engine.lef: $(call flow_dir,$(1))/final.odb flow/views.tcl $(POST_TCL) $(FUNC_SDC)
	$(call flow_env,$(1)) $$(PNR) -exit -no_init -log $(call flow_dir,$(1))/views.log flow/views.tcl

$(foreach corner,$(VIEW_CORNERS),
$(call flow_dir,$(1))/views/ifr_engine_$(corner).lib: $(call flow_dir,$(1))/views/ifr_engine.lef
	VIEW_CORNER=$(corner) $(call flow_env,$(1)) $$(PNR) -exit -no_init -log $(call flow_dir,$(1))/views_$(corner).log flow/views.tcl
)

# OWN CHECKS
# Port registers within 30 ps of the mean arrival, on extracted wires at
# every corner, and a pattern shifted through every chain of the netlist.
$(call flow_dir,$(1))/clock_report.log: $(call flow_dir,$(1))/views/ifr_engine.lef $(FUNC_SDC) $(POST_TCL)
	CLOCK_REPORT_DB=$(call flow_dir,$(1))/final.odb CLOCK_REPORT_SPEF=$(call flow_dir,$(1))/views/ifr_engine.spef \
	  $(call flow_env,$(1)) $$(PNR) -exit -no_init -log $$@.run scripts/clock_report.tcl
	mv $$@.run $$@

$(call flow_dir,$(1))/scan_shift/result.log: $(call flow_dir,$(1))/final.odb scripts/scan_shift.py $(MACRO_MODELS)
	$(PYTHON) scripts/scan_shift.py $(call flow_dir,$(1))/final.v $(call flow_dir,$(1))/scan_shift $(MACRO_MODELS)
	$$(call simulate_gates,scan_shift_tb,,-f $(call flow_dir,$(1))/scan_shift/scan_shift.f,) > $$@.run 2>&1 \
	  || { tail -n 20 $$@.run; exit 1; }
	mv $$@.run $$@

# The prefetch grants: levels of logic to each register, hold buffers on
# shared segments, and slack with the grant at its budget and at 650 ps.
$(call flow_dir,$(1))/grant_report.log: $(call flow_dir,$(1))/views/ifr_engine.lef scripts/grant_report.tcl \
  $(FUNC_SDC) $(POST_TCL)
	GRANT_REPORT_DB=$(call flow_dir,$(1))/final.odb GRANT_REPORT_SPEF=$(call flow_dir,$(1))/views/ifr_engine.spef \
	  $(call flow_env,$(1)) $$(PNR) -exit -no_init -log $$@.run scripts/grant_report.tcl
	mv $$@.run $$@

# the floorplan targets again on the final layout, where A0 is held to 53.2%
fp-check-final-$(1): $(call flow_dir,$(1))/final.odb
	CHECK_DB=$(call flow_dir,$(1))/final.odb CHECK_STAGE=final $(call flow_env,$(1)) $$(PNR) -exit -no_init \
	  -log $(call flow_dir,$(1))/fp_check_final.log scripts/fp_check.tcl

# placement with each macro outlined and named by role, for the README
$(call flow_dir,$(1))/placement.png: $(call flow_dir,$(1))/final.odb scripts/placement_image.py
	$(or $(PYTHON_EXE),python3) scripts/placement_image.py $(call flow_dir,$(1))/final.def $$@

.PHONY: placement-image-$(1)
placement-image-$(1): $(call flow_dir,$(1))/placement.png

.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1) views-$(1) clock-report-$(1) scan-shift-$(1) fp-check-final-$(1) \
  grant-report-$(1)
grant-report-$(1): $(call flow_dir,$(1))/grant_report.log
cts-$(1): $(call flow_dir,$(1))/6_cts.odb
grt-$(1): $(call flow_dir,$(1))/7_grt.odb
route-$(1): $(call flow_dir,$(1))/9_eco.odb
final-$(1): $(call flow_dir,$(1))/final.gds
views-$(1): $(call flow_dir,$(1))/views/ifr_engine.lef $(foreach corner,$(VIEW_CORNERS),$(call flow_dir,$(1))/views/ifr_engine_$(corner).lib)
clock-report-$(1): $(call flow_dir,$(1))/clock_report.log
scan-shift-$(1): $(call flow_dir,$(1))/scan_shift/result.log
endef

$(foreach revision,$(FLOW_REVISIONS),$(eval $(call post_revision,$(revision))))

.PHONY: cts grt route final views clock-report scan-shift
cts: $(addprefix cts-,$(FLOW_REVISIONS))
grt: $(addprefix grt-,$(FLOW_REVISIONS))
route: $(addprefix route-,$(FLOW_REVISIONS))
final: $(addprefix final-,$(FLOW_REVISIONS))
views: $(addprefix views-,$(FLOW_REVISIONS))
clock-report: $(addprefix clock-report-,$(FLOW_REVISIONS))
scan-shift: $(addprefix scan-shift-,$(FLOW_REVISIONS))
