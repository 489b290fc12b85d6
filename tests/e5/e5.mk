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
