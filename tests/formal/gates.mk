# REGISTER GATE ENABLES
# SymbiYosys proves on the LP sources, with every register of the unit cut free, that each load of a register
# behind one of the register gates of eco/lp1.patch opens that gate, so that no state can lose a load. The
# planted run narrows both enables (tests/formal/gate_enables_narrow.patch) and must find a counterexample to each.
GATES_FORMAL := $(BUILD)/formal_gates
GATES_SBY := tests/formal/ifr_gate_enables.sby
GATES_FILES := $(GATES_SBY) tests/formal/ifr_mem_if_gates_formal.sv tests/formal/ifr_rbuf_gates_formal.sv \
  tests/formal/cells.sv
GATES_FAULT := tests/formal/gate_enables_narrow.patch

# A run that times out, ends undecided or stops on an error fails here, like a counterexample.
.PHONY: lp-gate-proof lp-gate-proof-planted
lp-gate-proof: $(LP)/design.json $(GATES_FILES)
	mkdir -p $(GATES_FORMAL)
	status=0; \
	IFR_FORMAL_SRC=$(LP_SRC) timeout $(FORMAL_TIMEOUT) sby -f -j 2 --prefix $(GATES_FORMAL)/proof $(GATES_SBY) \
	    mem_if rbuf > $(GATES_FORMAL)/proof.log 2>&1 || status=$$?; \
	grep 'DONE' $(GATES_FORMAL)/proof.log || true; \
	test $$status -eq 0 && grep -q '^PASS' $(GATES_FORMAL)/proof_mem_if/status \
	    && grep -q '^PASS' $(GATES_FORMAL)/proof_rbuf/status || { echo "PROOF FAIL"; exit 1; }
	@echo "PROOF PASS"

lp-gate-proof-planted: $(LP)/design.json $(GATES_FILES) $(GATES_FAULT)
	rm -rf $(GATES_FORMAL)/planted_src && mkdir -p $(GATES_FORMAL) && cp -r $(LP_SRC) $(GATES_FORMAL)/planted_src
	patch -s -d $(GATES_FORMAL)/planted_src -p1 --forward --no-backup-if-mismatch -r - < $(GATES_FAULT)
	status=0; \
	IFR_FORMAL_SRC=$(GATES_FORMAL)/planted_src timeout $(FORMAL_TIMEOUT) sby -f -j 2 --prefix $(GATES_FORMAL)/planted \
	    $(GATES_SBY) mem_if rbuf > $(GATES_FORMAL)/planted.log 2>&1 || status=$$?; \
	grep 'DONE' $(GATES_FORMAL)/planted.log || true; \
	test $$status -eq 2 && grep -q '^FAIL' $(GATES_FORMAL)/planted_mem_if/status \
	    && grep -q '^FAIL' $(GATES_FORMAL)/planted_rbuf/status \
	    && grep -q 'failed assertion ifr_mem_if_gates_formal.a_fill_clocked' $(GATES_FORMAL)/planted.log \
	    && grep -q 'failed assertion ifr_rbuf_gates_formal.a_spare_clocked' $(GATES_FORMAL)/planted.log \
	    || { echo "the planted enables were not found"; exit 1; }
	@echo "PLANTED ENABLES FOUND"
