# EQUIVALENCE
# The checker refuses a path through a link and inputs in its own folder, so each job runs in the real path of
# its folder and reads the reference, the netlist copy and the stages from in/ below it.
EQUIV_TOP = $(call design,["top"])
EQUIV_WALL_SECONDS ?= 600
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY := $(foreach vt,RVT LVT SLVT, \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x256,$(EQUIV_LIB_DIR)/$(macro).lib)

# netlist, folder, extra words for tools/equiv_job.py
define equiv_prepare
	rm -rf $(2) && mkdir -p $(2)/in
	@echo "reference, netlist copy and job in $(2)"
	@$(SYNTH) ref --top $(EQUIV_TOP) -G NUM_CLASSES=$(NUM_CLASSES) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	    $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --findings $(2)/in/ref.findings -o $(2)/in/ref.v \
	    $(RTL_FILES) > $(2)/ref.log 2>&1 || { tail -n 20 $(2)/ref.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(2)/in/stages
	@python3 tools/equiv_job.py $(1) $(2) --top $(EQUIV_TOP) --liberty $(EQUIV_LIBERTY) --clocks $(EQUIV_CLOCKS) \
	    --hold $(EQUIV_HOLD) --drop-ports $(EQUIV_SCAN_OUTPUTS) --threads $(THREADS) \
	    --wall-seconds $(EQUIV_WALL_SECONDS) $(3)
endef

# folder, exit code that passes
define equiv_run
	@folder="$$(realpath $(1))"; status=0; \
	(cd "$$folder" && exec $(EQUIV) --config job.yaml > eqcheck.out 2>&1) || status=$$?; \
	sed -n 's/^.*\] Verdict: /Verdict: /p' "$$folder/eqcheck.out"; \
	echo "$(EQUIV) exit $$status after $$SECONDS s, in $$folder"; \
	test $$status -eq $(2)
endef

# Only exit 0 is a proof. Exit 2 (no answer) fails as well.
define equivalence
	$(call equiv_prepare,$(1),$(2))
	$(call equiv_run,$(2),0)
endef

# The same job on a copy with two inputs of one AO21 exchanged must end in exit 1.
define equivalence_fault
	$(call equiv_prepare,$(1),$(2),--swap-pins AO21x1 A1 B)
	$(call equiv_run,$(2),1)
endef
