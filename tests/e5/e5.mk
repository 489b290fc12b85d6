# LINK LOSS BENCH
# An extra and a lost read record on the memory link, on the fast sources at the fast clock. E5_RTL can name
# other RTL files, for instance release 1.0's, to see the bench fail.
E5_TOP := ifr_link_loss_tb
E5_FILES := tests/e5/ifr_link_loss_mem.sv tests/e5/ifr_link_loss_tb.sv
E5_RUNS := +test=extra_record +test=lost_record
E5_RTL ?= $(FAST_RTL)
E5_PERIOD ?= 0.909

.PHONY: e5-bench
e5-bench: $(FAST)/design.json $(E5_FILES)
	for plusargs in $(E5_RUNS); do \
	    echo "run $$plusargs"; \
	    log=$(FAST)/e5_$${plusargs#+test=}.log; status=0; \
	    $(call simulate,$(E5_TOP),$(E5_RTL) $(MACRO_MODELS) $(E5_FILES),$$plusargs +period_ns=$(E5_PERIOD)) \
	        > $$log 2>&1 || status=$$?; \
	    tail -n 3 $$log; \
	    $(call bench_verdict,$$log); \
	    test $$status -eq 0 || { echo "bench run $$plusargs: the simulator exited with $$status"; exit 1; }; \
	done

# SURPLUS BEAT BENCH
# Release 1.3's outcome for surplus beats, on the release 1.3 sources at the fast clock. E5_ECO2_RTL can name
# other RTL files, with E5_ID_VERSION set to what their ID register gives, to see the bench fail on them.
E5_ECO2_TOP := ifr_link_surplus_tb
E5_ECO2_FILES := tests/e5/ifr_link_loss_mem.sv tests/e5/ifr_link_surplus_tb.sv
E5_ECO2_RUNS ?= extra_record lost_record idle command_cycle count_edges
E5_ECO2_RTL ?= $(ECO2_RTL)
E5_ECO2_LOGS ?= $(ECO2)/e5
E5_ID_VERSION ?= 2

.PHONY: e5-bench-eco2
e5-bench-eco2: $(ECO2)/design.json $(E5_ECO2_FILES)
	mkdir -p $(E5_ECO2_LOGS)
	for run in $(E5_ECO2_RUNS); do \
	    plusargs="+test=$$run +id_version=$(E5_ID_VERSION)"; \
	    echo "run $$plusargs"; \
	    log=$(E5_ECO2_LOGS)/$$run.log; status=0; \
	    $(call simulate,$(E5_ECO2_TOP),$(E5_ECO2_RTL) $(MACRO_MODELS) $(E5_ECO2_FILES),$$plusargs +period_ns=$(E5_PERIOD)) \
	        > $$log 2>&1 || status=$$?; \
	    tail -n 3 $$log; \
	    $(call bench_verdict,$$log); \
	    test $$status -eq 0 || { echo "bench run $$plusargs: the simulator exited with $$status"; exit 1; }; \
	done

# SURPLUS BEAT BENCH ON NETLISTS
# The same five runs on release 1.3's synthesized netlist and on both ECO netlists, with scan held off. The
# netlists are taken as they stand in build, and no layout or synthesis is rerun for them. E5_GATES_NETLISTS
# can name release 1.2's final netlist, with E5_ID_VERSION=1, to see the bench fail on it.
E5_GATES := $(ECO2)/e5_gates
E5_GATES_NETLISTS ?= $(ECO2_NETLIST) $(ECO2)/ifr_a0/final.v $(ECO2)/ifr_b0/final.v
E5_GATES_RUNS ?= $(E5_ECO2_RUNS)

# The kit models only the RVT cells. Copies renamed for LVT and SLVT stand in for the other flavours, since the
# three differ only in timing.
KIT_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*_RVT_*.v)
E5_GATES_CELLS := $(E5_GATES)/cells
E5_GATES_CELL_MODELS := $(KIT_CELL_MODELS) \
  $(foreach flavour,LVT SLVT,$(addprefix $(E5_GATES_CELLS)/,$(subst _RVT_,_$(flavour)_,$(notdir $(KIT_CELL_MODELS)))))

$(E5_GATES_CELLS)/copied: $(KIT_CELL_MODELS)
	test -n "$(KIT_CELL_MODELS)" || { echo "no cell models in $(KIT_CELL_DIR)"; exit 1; }
	rm -rf $(E5_GATES_CELLS) && mkdir -p $(E5_GATES_CELLS)
	for model in $(KIT_CELL_MODELS); do \
	    name=$$(basename $$model); \
	    sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(E5_GATES_CELLS)/$${name/_RVT_/_LVT_}; \
	    sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(E5_GATES_CELLS)/$${name/_RVT_/_SLVT_}; \
	done
	touch $@

.PHONY: e5-bench-eco2-gates
e5-bench-eco2-gates: $(E5_ECO2_FILES) $(E5_GATES_CELLS)/copied
	for netlist in $(E5_GATES_NETLISTS); do \
	    test -f $$netlist || { echo "no netlist $$netlist"; exit 1; }; \
	    logs=$(E5_GATES)/$$(echo $${netlist%.v} | sed 's|^$(BUILD)/||; s|/|_|g'); \
	    mkdir -p $$logs; \
	    for run in $(E5_GATES_RUNS); do \
	        plusargs="+test=$$run +id_version=$(E5_ID_VERSION)"; \
	        echo "run $$plusargs on $$netlist"; \
	        log=$$logs/$$run.log; status=0; start=$$(date +%s.%N); \
	        $(call simulate_gates,$(E5_ECO2_TOP),$(E5_GATES_CELL_MODELS),$$netlist $(MACRO_MODELS) $(E5_ECO2_FILES),$$plusargs +period_ns=$(E5_PERIOD)) \
	            > $$log 2>&1 || status=$$?; \
	        tail -n 3 $$log; \
	        echo "wall time $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }') s"; \
	        $(call bench_verdict,$$log); \
	        test $$status -eq 0 || { echo "bench run $$plusargs: the simulator exited with $$status"; exit 1; }; \
	    done; \
	done
