# POWER STUDY OF THE FAST GRADE
# Where release 1.3's power goes before the LP stepping changes it: the sign-off's power by group, unit and
# macro, each macro's select share on the workload, and the power of an idle engine on a routed level. Outputs
# go to build/power.
POWER := $(BUILD)/power
POWER_LEVELS := ifr_a0_fast_eco2 ifr_b0_fast_eco2 ifr_a0_lp ifr_b0_lp
power_short = $(subst _,-,$(patsubst ifr_%,%,$(1)))

# BREAKDOWN OF A SIGN-OFF
# make power-breakdown POWER_SIGNOFF=DIR takes any sign-off folder, and power-breakdown-a0-fast-eco2 and the
# like take a level's own.
POWER_SIGNOFF ?= $(BUILD)/signoff/ifr_a0_fast_eco2

define power_breakdown
	mkdir -p $(POWER)
	python3 scripts/power_breakdown.py $(1) > $(POWER)/breakdown_$(notdir $(1)).rst.run
	mv $(POWER)/breakdown_$(notdir $(1)).rst.run $(POWER)/breakdown_$(notdir $(1)).rst
	cat $(POWER)/breakdown_$(notdir $(1)).rst
endef

.PHONY: power-breakdown power-breakdown-fault
power-breakdown:
	$(call power_breakdown,$(POWER_SIGNOFF))

$(foreach level,$(POWER_LEVELS),$(eval .PHONY: power-breakdown-$(call power_short,$(level))))
$(foreach level,$(POWER_LEVELS),$(eval power-breakdown-$(call power_short,$(level)): ; \
  $$(call power_breakdown,$(BUILD)/signoff/$(level))))

# The breakdown must stop on a power table cut off in the middle of a line.
POWER_FAULT := $(POWER)/faults/truncated
power-breakdown-fault:
	test -f $(POWER_SIGNOFF)/power/instances.tsv
	rm -rf $(POWER_FAULT) && mkdir -p $(POWER_FAULT)/power
	for item in report.json activity layout; do ln -s $(abspath $(POWER_SIGNOFF))/$$item $(POWER_FAULT)/$$item; done
	head -c 20000000 $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_FAULT)/power/instances.tsv
	if python3 scripts/power_breakdown.py $(POWER_FAULT) > $(POWER_FAULT).rst 2> $(POWER_FAULT).log; then \
	    echo "the breakdown passed a truncated power table"; exit 1; fi
	cat $(POWER_FAULT).log
	grep -q 'fields where the header has' $(POWER_FAULT).log

# MACRO SELECT SHARES
# The workload run of a source copy (SELECT_COPY, with its design.json) with a monitor bound into the three
# SRAM wrappers, which counts the clk edges on which each macro's ce is high.
SELECT_COPY ?= $(ECO2)
SELECT_FILES := tests/power/ifr_select_count.sv
SELECT_OUT := $(POWER)/select_$(notdir $(SELECT_COPY))
select_design = $(shell python3 -c 'import json; value = json.load(open("$(SELECT_COPY)/design.json"))$(1); \
  print(" ".join(value) if isinstance(value, list) else value)' 2>/dev/null)

.PHONY: select-shares
select-shares: $(SELECT_COPY)/design.json $(SELECT_FILES)
	mkdir -p $(SELECT_OUT)
	python3 -c 'import json, sys; runs = json.load(open("$(SELECT_COPY)/design.json"))["bench"]["plusargs"]; \
	  sys.exit(0 if "+test=workload" in runs else "no +test=workload run in $(SELECT_COPY)/design.json")'
	$(call simulate,$(BENCH_TOP),$(call select_design,["files"]) $(MACRO_MODELS) $(call select_design,["bench"]["files"]) \
	  $(SELECT_FILES),+test=workload +period_ns=$(call select_design,["clocks"][0]["period_ns"])) \
	  > $(SELECT_OUT)/workload.log 2>&1 || { tail -n 20 $(SELECT_OUT)/workload.log; exit 1; }
	! grep -q 'BENCH FAIL' $(SELECT_OUT)/workload.log
	grep -q '^BENCH PASS$$' $(SELECT_OUT)/workload.log
	test "$$(grep -c '^SELECT ' $(SELECT_OUT)/workload.log)" -eq 10 || \
	  { echo "the workload run printed $$(grep -c '^SELECT ' $(SELECT_OUT)/workload.log) select counts, not 10"; exit 1; }
	awk '/^SELECT / { name = $$2; sub(/^[^.]*\.dut\./, "", name); sub(/\.u_select_count$$/, "", name); \
	  printf "%-34s %6d of %6d clk edges  %6.2f%%\n", name, $$3, $$5, 100 * $$3 / $$5 } \
	  /^TABLE / { print }' $(SELECT_OUT)/workload.log | tee $(SELECT_OUT)/shares.txt

# IDLE POWER OF A ROUTED LEVEL
# The level's final netlist from reset, with both clocks running, no command and the AXI4-Lite port quiet,
# from a random start; every pin's activity over IDLE_WINDOW_CYCLES clk cycles after the tag clear and
# IDLE_SETTLE_CYCLES more, then the level's final layout at TT with those activities. The netlist and layout
# are taken as they stand in build, and no layout is rerun for them.
IDLE_WINDOW_CYCLES ?= 2000
IDLE_SETTLE_CYCLES ?= 64
IDLE_SEED ?= 1
IDLE_PERIOD_PS ?= 909
IDLE_SDC ?= $(FAST_FUNC_SDC)
IDLE_TB := tests/power/ifr_idle_tb.sv

idle_layout_ifr_a0_fast_eco2 := $(BUILD)/eco2/ifr_a0
idle_layout_ifr_b0_fast_eco2 := $(BUILD)/eco2/ifr_b0
idle_layout_ifr_a0_lp := $(BUILD)/lp/ifr_a0
idle_layout_ifr_b0_lp := $(BUILD)/lp/ifr_b0
idle_limits_ifr_a0_fast_eco2 := signoff/ifr_a0_fast.limits.toml
idle_limits_ifr_b0_fast_eco2 := signoff/ifr_b0_fast.limits.toml
idle_limits_ifr_a0_lp := signoff/ifr_a0_lp.limits.toml
idle_limits_ifr_b0_lp := signoff/ifr_b0_lp.limits.toml

# The kit models only the RVT cells. Copies renamed for LVT and SLVT stand in for the other flavours, since the
# three differ only in timing.
POWER_CELLS := $(POWER)/cells
POWER_KIT_CELLS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
POWER_CELL_MODELS := $(POWER_KIT_CELLS) \
  $(foreach flavour,LVT SLVT,$(addprefix $(POWER_CELLS)/,$(subst _RVT_,_$(flavour)_,$(notdir $(POWER_KIT_CELLS)))))

$(POWER_CELLS)/copied: $(POWER_KIT_CELLS)
	test -n "$(POWER_KIT_CELLS)" || { echo "no cell models in the platform"; exit 1; }
	rm -rf $(POWER_CELLS) && mkdir -p $(POWER_CELLS)
	for model in $(POWER_KIT_CELLS); do \
	    name=$$(basename $$model); \
	    sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(POWER_CELLS)/$${name/_RVT_/_LVT_}; \
	    sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(POWER_CELLS)/$${name/_RVT_/_SLVT_}; \
	done
	touch $@

idle_level = $(idle_level_$*)
idle_layout = $(idle_layout_$(idle_level))
idle_out = $(POWER)/idle_$(idle_level)
idle_spef = $(or $(IDLE_SPEF),$(BUILD)/signoff/$(idle_level)/parasitics/TT.spef)
$(foreach level,$(POWER_LEVELS),$(eval idle_level_$(call power_short,$(level)) := $(level)))

# The session's settings, less the scope of the engine in the activity file.
idle_session = IDLE_LEVEL=$(idle_level) IDLE_DB=$(idle_layout)/final.odb IDLE_SDC=$(IDLE_SDC) \
  IDLE_SPEF=$(idle_spef) IDLE_VCD=$(idle_out)/idle.vcd IDLE_LIMITS=$(idle_limits_$(idle_level)) \
  IDLE_WINDOW="$$(sed -n 's/^IDLE window of //p' $(idle_out)/simulation.log), seed $(IDLE_SEED)" \
  IDLE_TABLE=$(idle_out)/instances.tsv

# make idle-power-a0-fast-eco2, idle-power-b0-lp and so on
idle-power-%: $(POWER_CELLS)/copied $(IDLE_TB) scripts/idle_power.tcl FORCE
	test -n "$(idle_level)" || { echo "no level $*; the levels are $(POWER_LEVELS)"; exit 1; }
	$(if $(simulate_gates_random),,$(error tools/power.mk has no simulate_gates_random recipe))
	for file in $(idle_layout)/final.v $(idle_layout)/final.odb $(idle_limits_$(idle_level)) $(idle_spef); do \
	    test -f $$file || { echo "no $$file"; exit 1; }; \
	done
	mkdir -p $(idle_out)
	start=$$(date +%s); \
	$(call simulate_gates_random,ifr_idle_tb,$(POWER_CELL_MODELS),$(idle_layout)/final.v $(MACRO_MODELS) $(IDLE_TB),\
	  +period_ps=$(IDLE_PERIOD_PS) +settle_cycles=$(IDLE_SETTLE_CYCLES) +window_cycles=$(IDLE_WINDOW_CYCLES) \
	  +vcd=$(idle_out)/idle.vcd,$(IDLE_SEED)) > $(idle_out)/simulation.log 2>&1 \
	  || { tail -n 20 $(idle_out)/simulation.log; exit 1; }; \
	echo "simulation: $$(( $$(date +%s) - start )) s"
	grep '^IDLE' $(idle_out)/simulation.log
	grep -q '^IDLE PASS$$' $(idle_out)/simulation.log
	start=$$(date +%s); \
	$(idle_session) IDLE_SCOPE=ifr_idle_tb/dut $(PNR) -exit -no_init -threads 4 -log $(idle_out)/power.log \
	  scripts/idle_power.tcl > /dev/null || { grep 'IDLE POWER FAIL\|Error' $(idle_out)/power.log; exit 1; }; \
	echo "power: $$(( $$(date +%s) - start )) s"
	sed -n '/^activity:/,/^clk:/p; /^Group/,/^Total/p; /^IDLE POWER/,$$p' $(idle_out)/power.log \
	  | tee $(idle_out)/result.txt

# The session must stop when the activity names almost no pin of the design, here with the scope one level up.
idle-power-fault-%: FORCE
	test -n "$(idle_level)" || { echo "no level $*; the levels are $(POWER_LEVELS)"; exit 1; }
	test -f $(idle_out)/idle.vcd || { echo "run make idle-power-$* first"; exit 1; }
	if $(idle_session) IDLE_SCOPE=ifr_idle_tb $(PNR) -exit -no_init -threads 4 \
	    -log $(idle_out)/wrong_scope.log scripts/idle_power.tcl > /dev/null; then \
	    echo "the session passed with no activity"; exit 1; fi
	grep 'IDLE POWER FAIL' $(idle_out)/wrong_scope.log
