# FORMAL PROOF OF THE ACKNOWLEDGEMENT TERM
# SymbiYosys proves on the release 1.3 sources that no acknowledgement is registered while the response cursor
# reads, so that the mutant with reading stuck at 0 in take_ack gives the same registers. The planted run applies
# tests/formal/ack_wrap.patch on top and must find a counterexample to the same property.
FORMAL := $(BUILD)/formal
FORMAL_SBY := tests/formal/ifr_surplus.sby
FORMAL_FILES := $(FORMAL_SBY) tests/formal/ifr_surplus_check.sv tests/formal/ifr_surplus_formal.sv tests/formal/cells.sv
FORMAL_FAULT := tests/formal/ack_wrap.patch
FORMAL_TIMEOUT ?= 1800

# release 1.3 copy, with an optional fault on top
define formal_copy
	rm -rf $(1) && mkdir -p $(1)
	cp -r $(ECO1_COPIED) $(1)/
	for patch in $(ECO2_PATCHES) $(2); do \
	    patch -s -d $(1) -p1 --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
endef

$(FORMAL)/src.inputs: FORCE
	$(call stamp,$@,$(ECO2_PATCHES) $(shell git ls-files rtl macros),formal src)

$(FORMAL)/planted.inputs: FORCE
	$(call stamp,$@,$(ECO2_PATCHES) $(FORMAL_FAULT) $(shell git ls-files rtl macros),formal planted)

$(FORMAL)/src/design.json: $(FORMAL)/src.inputs
	$(call formal_copy,$(FORMAL)/src,)

$(FORMAL)/planted/design.json: $(FORMAL)/planted.inputs
	$(call formal_copy,$(FORMAL)/planted,$(FORMAL_FAULT))

# A run that times out, ends undecided or stops on an error fails here, like a counterexample.
.PHONY: eco2-mutant-proof eco2-mutant-proof-planted
eco2-mutant-proof: $(FORMAL)/src/design.json $(FORMAL_FILES)
	status=0; \
	IFR_FORMAL_SRC=$(FORMAL)/src timeout $(FORMAL_TIMEOUT) sby -f -j 2 --prefix $(FORMAL)/surplus $(FORMAL_SBY) induction \
	    > $(FORMAL)/surplus_induction.log 2>&1 || status=$$?; \
	grep 'summary\|DONE' $(FORMAL)/surplus_induction.log || true; \
	test $$status -eq 0 && grep -q '^PASS' $(FORMAL)/surplus_induction/status || { echo "PROOF FAIL"; exit 1; }
	@echo "PROOF PASS"

eco2-mutant-proof-planted: $(FORMAL)/planted/design.json $(FORMAL_FILES)
	status=0; \
	IFR_FORMAL_SRC=$(FORMAL)/planted timeout $(FORMAL_TIMEOUT) sby -f -j 1 --prefix $(FORMAL)/surplus $(FORMAL_SBY) planted \
	    > $(FORMAL)/surplus_planted.log 2>&1 || status=$$?; \
	grep 'summary\|DONE' $(FORMAL)/surplus_planted.log || true; \
	test $$status -eq 2 && grep -q '^FAIL' $(FORMAL)/surplus_planted/status \
	    && grep -q 'failed assertion ifr_surplus_formal.a_no_ack_while_reading' $(FORMAL)/surplus_planted.log \
	    || { echo "the planted fault was not found"; exit 1; }
	@echo "PLANTED FAULT FOUND"

include tests/formal/survivors.mk
