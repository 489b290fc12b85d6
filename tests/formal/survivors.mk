# MUTANT SURVIVORS OF RELEASE 1.0
# Each survivor of the sign-off's default draw is answered on the release 1.3 copy that formal.mk builds. The
# allowance and clear_set mutants are proved to change no output, and each proof has a planted fault on which the
# same check must fail. write_turn does change the outputs, so a miter of its unit records the difference and a
# bench of the turn rule must pass on the design and fail on the mutant.
SURVIVORS := $(FORMAL)/survivors
SURVIVOR_TIMEOUT ?= $(FORMAL_TIMEOUT)

# mutants of the sign-off's draw, each in a copy of its own
MUTANT_WRITE_TURN := tests/formal/mutant_write_turn.patch
MUTANT_ALLOWANCE := tests/formal/mutant_allowance.patch

# planted faults
ALLOW_FAULT := tests/formal/allow_exact.patch
CLEAR_FAULT := tests/formal/clear_early.patch

SURVIVOR_COPIES := write_turn allowance allow_exact clear_early
survivor_patch_write_turn := $(MUTANT_WRITE_TURN)
survivor_patch_allowance := $(MUTANT_ALLOWANCE)
survivor_patch_allow_exact := $(ALLOW_FAULT)
survivor_patch_clear_early := $(CLEAR_FAULT)

$(foreach copy,$(SURVIVOR_COPIES),$(SURVIVORS)/$(copy).inputs): $(SURVIVORS)/%.inputs: FORCE
	$(call stamp,$@,$(ECO2_PATCHES) $(survivor_patch_$*) $(shell git ls-files rtl macros),survivor $*)

$(foreach copy,$(SURVIVOR_COPIES),$(SURVIVORS)/$(copy)/design.json): $(SURVIVORS)/%/design.json: $(SURVIVORS)/%.inputs
	$(call formal_copy,$(SURVIVORS)/$*,$(survivor_patch_$*))

# The proofs read each mutant module beside the design's own, so it takes another name.
$(SURVIVORS)/ifr_wbuf_mutant.sv: $(SURVIVORS)/write_turn/design.json
	sed 's/^module ifr_wbuf$$/module ifr_wbuf_mutant/' $(SURVIVORS)/write_turn/rtl/ifr_wbuf.sv > $@
	grep -q '^module ifr_wbuf_mutant$$' $@

$(SURVIVORS)/ifr_pacer_mutant.sv: $(SURVIVORS)/allowance/design.json
	sed 's/^module ifr_pacer (/module ifr_pacer_mutant (/' $(SURVIVORS)/allowance/rtl/ifr_pacer.sv > $@
	grep -q '^module ifr_pacer_mutant ($$' $@

# One SymbiYosys task: run name, sby file, task, source copy, mutant module, the status that it must end with
# and, for FAIL, the assertions of which one must fail. A time-out, an error or any other status fails the target.
define survivor_sby
	mkdir -p $(SURVIVORS); \
	status=0; \
	IFR_FORMAL_SRC=$(4) IFR_FORMAL_MUTANT=$(5) timeout $(SURVIVOR_TIMEOUT) \
	    sby -f -j 1 --prefix $(SURVIVORS)/$(1) $(2) $(3) > $(SURVIVORS)/$(1)_$(3).log 2>&1 || status=$$?; \
	grep 'summary\|DONE' $(SURVIVORS)/$(1)_$(3).log || true; \
	if [ "$(6)" = PASS ]; then \
	    test $$status -eq 0 && grep -q '^PASS' $(SURVIVORS)/$(1)_$(3)/status || { echo "PROOF FAIL: $(1)"; exit 1; }; \
	else \
	    test $$status -eq 2 && grep -q '^FAIL' $(SURVIVORS)/$(1)_$(3)/status \
	        && grep -Eq 'failed assertion ($(7)) ' $(SURVIVORS)/$(1)_$(3).log || { echo "NO COUNTEREXAMPLE: $(1)"; exit 1; }; \
	fi
endef

SURVIVOR_FILES := $(wildcard tests/formal/ifr_*.sv tests/formal/ifr_*.sby) tests/formal/cells.sv

.PHONY: survivor-proofs survivor-proof-allowance survivor-proof-allowance-planted survivor-proof-clear-set \
        survivor-proof-clear-set-planted survivor-miter-write-turn survivor-bench-write-turn \
        survivor-bench-write-turn-planted
survivor-proofs: survivor-proof-allowance survivor-proof-allowance-planted survivor-proof-clear-set \
                 survivor-proof-clear-set-planted survivor-miter-write-turn survivor-bench-write-turn \
                 survivor-bench-write-turn-planted

# ALLOWANCE OF 3
# The pacer and its mutant by k-induction, and the expander in one step from every state with 2 read as 3.
survivor-proof-allowance: $(FORMAL)/src/design.json $(SURVIVORS)/ifr_pacer_mutant.sv $(SURVIVOR_FILES)
	$(call survivor_sby,allowance,tests/formal/ifr_allowance.sby,pacer,$(FORMAL)/src,$(abspath $(SURVIVORS)/ifr_pacer_mutant.sv),PASS)
	$(call survivor_sby,allowance,tests/formal/ifr_allowance.sby,expander,$(FORMAL)/src,,PASS)
	@echo "PROOF PASS: allowance"

survivor-proof-allowance-planted: $(SURVIVORS)/allow_exact/design.json $(SURVIVOR_FILES)
	$(call survivor_sby,allowance_planted,tests/formal/ifr_allowance.sby,expander,$(SURVIVORS)/allow_exact,,FAIL,miter\.[^ ]+)
	@echo "PLANTED FAULT FOUND: allowance"

# CLEAR_SET
survivor-proof-clear-set: $(FORMAL)/src/design.json $(SURVIVOR_FILES)
	$(call survivor_sby,clear,tests/formal/ifr_clear.sby,induction,$(FORMAL)/src,,PASS)
	@echo "PROOF PASS: clear_set"

survivor-proof-clear-set-planted: $(SURVIVORS)/clear_early/design.json $(SURVIVOR_FILES)
	$(call survivor_sby,clear,tests/formal/ifr_clear.sby,planted,$(SURVIVORS)/clear_early,,FAIL,ifr_clear_formal\.a_(busy|low_bits|tag_read|same_address))
	@echo "PLANTED FAULT FOUND: clear_set"

# WRITE_TURN
# The miter must fail: the mutant hands the port to the link side where the design gives it to the packer.
survivor-miter-write-turn: $(FORMAL)/src/design.json $(SURVIVORS)/ifr_wbuf_mutant.sv $(SURVIVOR_FILES)
	$(call survivor_sby,turn,tests/formal/ifr_turn.sby,miter,$(FORMAL)/src,$(abspath $(SURVIVORS)/ifr_wbuf_mutant.sv),FAIL,ifr_turn_formal\.a_row_ready)
	@echo "MUTANT CHANGES THE WRITE BUFFER'S OUTPUTS: write_turn"

# The turn bench on the release 1.3 sources at the fast clock, and on the same sources with the mutant.
TURN_TOP := ifr_write_turn_tb
TURN_FILES := tests/survivors/ifr_write_turn_tb.sv
TURN_RUNS := +test=turns
TURN_PERIOD ?= 0.909

survivor-bench-write-turn: $(ECO2)/design.json $(TURN_FILES)
	mkdir -p $(SURVIVORS)
	for plusargs in $(TURN_RUNS); do \
	    echo "run $$plusargs"; \
	    log=$(SURVIVORS)/turn_bench_$${plusargs#+test=}.log; status=0; \
	    $(call simulate,$(TURN_TOP),$(ECO2_RTL) $(MACRO_MODELS) $(TURN_FILES),$$plusargs +period_ns=$(TURN_PERIOD)) \
	        > $$log 2>&1 || status=$$?; \
	    tail -n 3 $$log; \
	    $(call bench_verdict,$$log); \
	    test $$status -eq 0 || { echo "bench run $$plusargs: the simulator exited with $$status"; exit 1; }; \
	done

survivor-bench-write-turn-planted: $(SURVIVORS)/write_turn/design.json $(TURN_FILES)
	for plusargs in $(TURN_RUNS); do \
	    echo "run $$plusargs on the mutant"; \
	    log=$(SURVIVORS)/turn_bench_mutant_$${plusargs#+test=}.log; \
	    $(call simulate,$(TURN_TOP),$(addprefix $(SURVIVORS)/write_turn/,$(RTL_FILES)) $(MACRO_MODELS) $(TURN_FILES),$$plusargs +period_ns=$(TURN_PERIOD)) \
	        > $$log 2>&1 || true; \
	    grep -m 3 'BENCH FAIL' $$log || true; \
	    grep -q 'BENCH FAIL' $$log && test "$$(tail -n 1 $$log)" != "BENCH PASS" \
	        || { echo "the bench passed on the mutant"; exit 1; }; \
	done
	@echo "MUTANT CAUGHT: write_turn"
