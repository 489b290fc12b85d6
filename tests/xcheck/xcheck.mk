# FOUR-STATE CHECK
# XCHECK_RTL can name other RTL files, for instance a copy with a fault, to see the check fail.
XCHECK_TOP := ifr_xcheck_tb
XCHECK_FILES := tests/xcheck/ifr_xcheck_tb.sv
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_DIR := $(BUILD)/xcheck

.PHONY: xcheck
xcheck: $(XCHECK_RTL) $(MACRO_MODELS) $(XCHECK_FILES)
	mkdir -p $(XCHECK_DIR)
	$(call simulate_four_state,$(XCHECK_TOP),$(XCHECK_RTL) $(MACRO_MODELS) $(XCHECK_FILES),) \
	    > $(XCHECK_DIR)/xcheck.log 2>&1 || { tail -n 30 $(XCHECK_DIR)/xcheck.log; exit 1; }
	tail -n 1 $(XCHECK_DIR)/xcheck.log | grep '^XCHECK PASS'
