# STEPS
# Every level from the netlist to GDS and the hand-off views, then the sign-off command for each level and the
# project's own checks, in one list for each release. A run sorts the steps itself: those that BUILD_STEPS names
# build first, then sign-offs (signoff-LEVEL), DRC draws and own checks go side by side. A failing step stops
# nothing, so that one run reports everything, and the closing lines count.
# release 1.0
BASE_STEPS := final-a0 final-b0 views-a0 views-b0 signoff-a0 signoff-b0 vt-mix fp-check-a0 fp-check-b0 \
  fp-check-final-a0 fp-check-final-b0 pin-check clock-report-a0 clock-report-b0 scan-shift-a0 scan-shift-b0 xcheck
# release 1.1, the ECO on the layouts of release 1.0
ECO1_STEPS := eco1-a0 eco1-b0 views-a0-eco1 views-b0-eco1 signoff-a0-eco1 signoff-b0-eco1 fp-check-final-a0-eco1 \
  fp-check-final-b0-eco1 pin-check-a0-eco1 pin-check-b0-eco1 pin-check-eco1 clock-report-a0-eco1 \
  clock-report-b0-eco1 scan-shift-a0-eco1 scan-shift-b0-eco1 net-check-a0-eco1 net-check-b0-eco1
# release 1.2, the fast grade
FAST_STEPS := fast-final-a0 fast-final-b0 fast-views-a0 fast-views-b0 signoff-a0-fast signoff-b0-fast fast-vt-mix \
  fast-vt-mix-final fast-fp-check-a0 fast-fp-check-b0 fast-fp-check-final-a0 fast-fp-check-final-b0 \
  pin-check-a0-fast pin-check-b0-fast pin-check-fast fast-clock-report-a0 fast-clock-report-b0 fast-scan-shift-a0 \
  fast-scan-shift-b0 fast-grant-report-a0 fast-grant-report-b0 xcheck-fast e5-bench
# release 1.3, the metal-only ECO on the fast layouts (levels ifr_a0_fast_eco2 and ifr_b0_fast_eco2)
ECO2_STEPS := eco2-a0 eco2-b0 eco2-views-a0 eco2-views-b0 signoff-a0-fast-eco2 signoff-b0-fast-eco2 eco2-equiv-a0 \
  eco2-equiv-b0 eco2-timing-a0 eco2-timing-b0 eco2-fp-check-final-a0 eco2-fp-check-final-b0 eco2-pin-check-a0 \
  eco2-pin-check-b0 eco2-pin-check eco2-net-check-a0 eco2-net-check-b0 eco2-clock-report-a0 eco2-clock-report-b0 \
  eco2-scan-shift-a0 eco2-scan-shift-b0 eco2-grant-report-a0 eco2-grant-report-b0 eco2-vt-mix eco2-xcheck \
  e5-bench-eco2 e5-bench-eco2-gates eco2-mutant-proof eco2-mutant-proof-planted
# release 1.4, the compact derivative (level ifr_s0)
S0_STEPS := s0-final-s0 s0-views-s0 signoff-s0 s0-fp-check-s0 s0-fp-check-final-s0 s0-pin-check s0-pin-check-planted \
  s0-clock-report-s0 s0-scan-shift-s0 s0-grant-report-s0 s0-vt-mix s0-equiv
# release 1.5, the LP stepping of the fast grade (levels ifr_a0_lp and ifr_b0_lp), listed in flow/lp.mk
SIGNOFF_STEPS := $(BASE_STEPS) $(ECO1_STEPS) $(FAST_STEPS) $(ECO2_STEPS) $(S0_STEPS) $(LP_STEPS)

# Steps that write a layout or its views. Name a new release's build steps here too, or they run among the
# checks while a sign-off reads the same layout.
BUILD_STEPS := final-% views-% eco1-a0 eco1-b0 fast-final-% fast-views-% eco2-a0 eco2-b0 eco2-views-% s0-final-% \
  s0-views-% $(LP_BUILD_STEPS)
# builds that reach the fast layouts through fast-final-%, or read the fast A0 floorplan
LATE_BUILD_STEPS := eco2-% s0-%

# DRC DRAWS
# The DRC deck on two further draws of windows for each level, and the windows judged over these draws and the
# sign-off run's own.
DRC_SEEDS := 2 3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LP_DRC_LEVELS := a0_lp b0_lp
DRC_LEVELS := a0 b0 a0_eco1 b0_eco1 a0_fast b0_fast a0_fast_eco2 b0_fast_eco2 s0 $(LP_DRC_LEVELS)

# level, seed, jobs
drc_draw = signoff run signoff/ifr_$(1).toml -j $(3) --only drc --seed $(2) --out $(BUILD)/drc/ifr_$(1)_$(2)
drc_windows = $(KLAYOUT_PYTHON) scripts/drc_windows.py $(BUILD)/signoff/ifr_$(1) \
  $(foreach seed,$(DRC_SEEDS),$(BUILD)/drc/ifr_$(1)_$(seed))

# level, its GDS or the target that builds it
define drc_draws
.PHONY: drc-draws-$(1)
drc-draws-$(1): $(2)
	@mkdir -p $(BUILD)/drc; status=0; for seed in $(DRC_SEEDS); do \
	    $(call drc_draw,$(1),$$$$seed,$(SIGNOFF_JOBS)) > $(BUILD)/drc/ifr_$(1)_$$$$seed.log 2>&1 || status=1; \
	    tail -n 4 $(BUILD)/drc/ifr_$(1)_$$$$seed.log; \
	done; \
	$(call drc_windows,$(1)) || status=1; \
	exit $$$$status
endef
$(foreach level,a0 b0 a0_eco1 b0_eco1,$(eval $(call drc_draws,$(level),$(BUILD)/ifr_$(level)/final.gds)))
$(foreach revision,a0 b0,$(eval $(call drc_draws,$(revision)_fast,fast-final-$(revision))))
$(foreach revision,a0 b0,$(eval $(call drc_draws,$(revision)_fast_eco2,$(BUILD)/eco2/ifr_$(revision)/final.gds)))
$(eval $(call drc_draws,s0,s0-final-s0))
$(foreach revision,a0 b0,$(eval $(call drc_draws,$(revision)_lp,lp-final-$(revision))))

# REFERENCE HASHES
# The outputs of release 1.4, built from its commit (tag v1.4) in a fresh clone outside this checkout.
RELEASE_HASHES := flow/v1_4_outputs.sha256
RELEASE_HASH_REF ?= bfd13d3
RELEASE_HASH_DIR ?= /var/cache/v14-hashes

.PHONY: release-hashes
release-hashes:
	scripts/release_hashes.sh $(RELEASE_HASH_REF) $(RELEASE_HASH_DIR) $(RELEASE_HASHES)

# IDENTITY OF THE EARLIER LEVELS
# Each level of releases 1.0 to 1.4 must come out of the current flow as release 1.4 built it: its final DEF and
# GDS with the hashes of the reference build, its views byte for byte as committed under views/.
IDENTITY_LEVELS := a0 b0 a0_eco1 b0_eco1 a0_fast b0_fast a0_fast_eco2 b0_fast_eco2 s0
IDENTITY_STEPS := $(addprefix identity-,$(subst _,-,$(IDENTITY_LEVELS)))

# levels
identity_check = python3 scripts/identity_check.py check $(1) --build $(BUILD) --hashes $(RELEASE_HASHES) --views views

# level, the targets that build its layout and views
define identity_level
.PHONY: identity-$(subst _,-,$(1))
identity-$(subst _,-,$(1)): $(2)
	$(call identity_check,ifr_$(1))
endef
$(foreach revision,a0 b0,$(eval $(call identity_level,$(revision),$(BUILD)/ifr_$(revision)/final.gds views-$(revision))))
$(foreach revision,a0 b0,$(eval $(call identity_level,$(revision)_eco1,$(call flow_dir,$(revision)_eco1)/final.gds \
  views-$(revision)-eco1)))
$(foreach revision,a0 b0,$(eval $(call identity_level,$(revision)_fast,fast-final-$(revision) fast-views-$(revision))))
$(foreach revision,a0 b0,$(eval $(call identity_level,$(revision)_fast_eco2,$(call eco2_dir,$(revision))/final.gds \
  eco2-views-$(revision))))
$(eval $(call identity_level,s0,s0-final-s0 s0-views-s0))

# PLANTED FAULTS
# The check on copies of S0's outputs, which first pass against their own hashes, then with one fault at a time:
# an altered hash of the GDS, the DEF with one byte changed, a view with one byte changed. Each run must fail and
# name the planted file alone.
IDENTITY_PLANTED := $(BUILD)/identity_planted
IDENTITY_PLANTED_DIR := $(IDENTITY_PLANTED)/s0/ifr_s0

# hash file, log
planted_check = python3 scripts/identity_check.py check ifr_s0 --build $(IDENTITY_PLANTED) \
  --hashes $(IDENTITY_PLANTED)/$(1) --views $(IDENTITY_PLANTED)/views > $(IDENTITY_PLANTED)/$(2).log 2>&1
flip_byte = python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[len(data) // 2] ^= 1; \
  open(sys.argv[1], "wb").write(data)' $(1)

# hash file, log, the file that must be named
define planted_fault
	if $(call planted_check,$(1),$(2)); then echo "the identity check passed $(2)"; exit 1; fi
	cat $(IDENTITY_PLANTED)/$(2).log
	grep -qx 'IDENTITY FAIL ifr_s0: $(3)' $(IDENTITY_PLANTED)/$(2).log
endef

.PHONY: identity-check-planted
identity-check-planted: s0-final-s0 s0-views-s0
	rm -rf $(IDENTITY_PLANTED)
	mkdir -p $(IDENTITY_PLANTED_DIR)/views $(IDENTITY_PLANTED)/views/ifr_s0
	cp $(S0_DIR)/final.def $(S0_DIR)/final.gds $(IDENTITY_PLANTED_DIR)/
	for view in $(RELEASED_VIEWS); do cp $(S0_DIR)/views/$$view $(IDENTITY_PLANTED_DIR)/views/; done
	cp $(IDENTITY_PLANTED_DIR)/views/* $(IDENTITY_PLANTED)/views/ifr_s0/
	python3 scripts/identity_check.py hashes $(IDENTITY_PLANTED) --levels ifr_s0 > $(IDENTITY_PLANTED)/own.sha256
	$(call planted_check,own.sha256,own) || { cat $(IDENTITY_PLANTED)/own.log; exit 1; }
	awk '$$2 == "final.gds" { $$3 = (substr($$3, 1, 1) == "0" ? "1" : "0") substr($$3, 2) } 1' \
	  $(IDENTITY_PLANTED)/own.sha256 > $(IDENTITY_PLANTED)/altered.sha256
	$(call planted_fault,altered.sha256,altered_hash,final.gds)
	$(call flip_byte,$(IDENTITY_PLANTED_DIR)/final.def)
	$(call planted_fault,own.sha256,changed_def,final.def)
	cp $(S0_DIR)/final.def $(IDENTITY_PLANTED_DIR)/
	$(call flip_byte,$(IDENTITY_PLANTED_DIR)/views/ifr_engine_tt.lib)
	$(call planted_fault,own.sha256,changed_view,ifr_engine_tt.lib)
	rm $(IDENTITY_PLANTED_DIR)/final.def $(IDENTITY_PLANTED_DIR)/final.gds

# RELEASE STEPS
# A release run signs off the LP levels, and an earlier level only where its identity step finds it changed. The
# earlier levels' own checks stay, since the whole line takes about 20 minutes, and only the LP levels get further
# DRC draws. make release-all signs off and draws every level.
RELEASE_STEPS := $(filter-out $(IDENTITY_STEPS:identity-%=signoff-%),$(SIGNOFF_STEPS)) $(IDENTITY_STEPS) \
  identity-check-planted $(addprefix drc-draws-,$(LP_DRC_LEVELS))
RELEASE_ALL_STEPS := $(SIGNOFF_STEPS) $(addprefix drc-draws-,$(DRC_LEVELS))

# RECORD
# Every level's sign-off with --record, one after another, to renew runs/signoff.csv.
.PHONY: record
record:
	for step in $(filter signoff-%,$(SIGNOFF_STEPS)); do \
	    $(MAKE) --no-print-directory $$step SIGNOFF_FLAGS=--record || exit 1; \
	done

# PARALLEL RUNS
# Every build first, in one make, so that no two makes stamp or build the same file at once. The fast layouts
# go through one sub-make of their own, since two fast-% sub-makes at once would both stamp build/fast, and the
# LP layouts through another for build/lp. The release 1.3 builds start from the fast layouts and follow in a
# second make, one at a time for the same reason.
# The flow keeps its THREADS, so that the layouts come out as recorded.
RUN_BUILD_JOBS ?= 4
RUN_LATE_BUILD_JOBS ?= 1

# A sign-off of the fast A0 layout at -j 4 took 60 minutes and 4.3 cores on average while the machine carried
# other work. It held 6 to 12 GB, and 15.4 GB at its peak six minutes in, when four timing sessions of 2.5 GB run
# beside the sign-off's own 6.4 GB. A DRC draw at -j 2 held 2.6 GB and two busy cores for over 20 minutes, so the
# draws take -j 3. Three sign-offs and two draws at once ask for about 19 threads and 33 GB, and 45 GB if every
# run stood at its high at the same time. The sign-offs start 5 minutes apart, so that their peaks do not meet.
# The line of own checks takes a draw's place until it ends, in about 20 minutes. In make release the identity
# steps take one more place, and at most one of them signs off at a time.
RUN_SIGNOFFS_AT_ONCE ?= 3
RUN_SIGNOFF_JOBS ?= 4
RUN_STAGGER ?= 300
RUN_DRC_JOBS ?= 3
RUN_AT_ONCE ?= 5
RUN_TAIL ?= 20

.PHONY: signoff release release-all run-builds run-pool run-fast-builds run-lp-builds
signoff: RUN_STEPS = $(SIGNOFF_STEPS)
signoff: RUN_DIR = $(BUILD)/signoff_steps
release: RUN_STEPS = $(RELEASE_STEPS)
release: RUN_DIR = $(BUILD)/release
release: RUN_FLAGS = --release
release-all: RUN_STEPS = $(RELEASE_ALL_STEPS)
release-all: RUN_DIR = $(BUILD)/release_all
release-all: RUN_FLAGS = --release

run_builds = $(filter $(BUILD_STEPS),$(RUN_STEPS))
run_late_builds = $(filter $(LATE_BUILD_STEPS),$(run_builds))
run_early_builds = $(filter-out $(run_late_builds),$(run_builds))
run_signoffs = $(filter signoff-%,$(RUN_STEPS))
run_identities = $(filter $(IDENTITY_STEPS),$(RUN_STEPS))
run_draw_levels = $(patsubst drc-draws-%,%,$(filter drc-draws-%,$(RUN_STEPS)))
run_draws = $(foreach level,$(run_draw_levels),$(foreach seed,$(DRC_SEEDS),drc-draw-$(level)-$(seed)))
run_checks = $(filter-out $(run_builds) $(run_signoffs) $(run_identities) $(addprefix drc-draws-,$(run_draw_levels)),\
  $(RUN_STEPS))
run_result = $(patsubst %,$(RUN_DIR)/%.result,$(1))
run_vars = RUN_STEPS="$(RUN_STEPS)" RUN_DIR=$(RUN_DIR) RUN_FLAGS=$(RUN_FLAGS)
reverse = $(if $(1),$(call reverse,$(wordlist 2,$(words $(1)),$(1))) $(firstword $(1)))

# builds, how many at once
define run_build_round
start=$$SECONDS; \
	if $(MAKE) --no-print-directory -k -j $(2) $(filter-out fast-% lp-%,$(1)) \
	    $(if $(filter fast-%,$(1)),run-fast-builds RUN_FAST_BUILDS="$(patsubst fast-%,%,$(filter fast-%,$(1)))") \
	    $(if $(filter lp-%,$(1)),run-lp-builds RUN_LP_BUILDS="$(patsubst lp-%,%,$(filter lp-%,$(1)))") \
	    >> $(RUN_DIR)/builds.log 2>&1; then result=passed; else result=FAILED; fi; \
	echo "== build round ($(words $(1)) steps) $$result after $$((SECONDS - start)) s"; \
	test $$result = passed || tail -n $(RUN_TAIL) $(RUN_DIR)/builds.log;
endef

signoff release release-all:
	@rm -rf $(RUN_DIR) && mkdir -p $(RUN_DIR) && started=$$(date +%s); \
	$(if $(run_early_builds),$(call run_build_round,$(run_early_builds),$(RUN_BUILD_JOBS))) \
	$(if $(run_late_builds),$(call run_build_round,$(run_late_builds),$(RUN_LATE_BUILD_JOBS))) \
	$(MAKE) --no-print-directory -k -j 1 run-builds $(run_vars) || true; \
	$(MAKE) --no-print-directory -k -j $(RUN_AT_ONCE) --output-sync=target run-pool $(run_vars) || true; \
	passed=$$(cat $(RUN_DIR)/*.result 2>/dev/null | grep -c '^passed' || true); \
	steps=$(words $(RUN_STEPS) $(run_draws)); \
	echo "== $$steps steps after $$(($$(date +%s) - started)) s"; \
	echo "$$passed passed, $$((steps - passed)) failed"; \
	changed=$$(grep -lx 'signing off in full' $(RUN_DIR)/*.log 2>/dev/null | sed 's|.*/||; s|\.log$$||' || true); \
	test -z "$$changed" || echo "signed off in full after the identity check:" $$changed; \
	test $$passed -eq $$steps

run-fast-builds: $(FAST_NETLIST)
	$(MAKE) --no-print-directory $(RUN_FAST_BUILDS) $(FAST_LAYOUT)

run-lp-builds: $(LP_NETLIST)
	$(MAKE) --no-print-directory $(RUN_LP_BUILDS) $(LP_LAYOUT)

# STEPS OF A RUN
# Each step's output goes to its log, and its result line, with the log's tail if it failed, is printed when it
# ends. A step's recipe always succeeds, so that every step runs.

# step, command, seconds to wait first
define run_step
$(call run_result,$(1)):
	@$(if $(strip $(3)),sleep $(strip $(3));) start=$$$$SECONDS; \
	if $(2) > $(RUN_DIR)/$(1).log 2>&1; then result=passed; else result=FAILED; fi; \
	echo "== $(1) $$$$result after $$$$((SECONDS - start)) s"; \
	test $$$$result = passed || tail -n $(RUN_TAIL) $(RUN_DIR)/$(1).log; \
	echo $$$$result > $$@
endef

ifneq ($(RUN_STEPS),)
# The builds are confirmed one after another, which after the build rounds takes seconds. The own checks wait
# each for the one before it, since each is a make that stamps the same files as the next.
run_chain = $(if $(word 2,$(1)),$(eval $(call run_result,$(word 2,$(1))): | $(call run_result,$(firstword $(1))))\
  $(call run_chain,$(wordlist 2,$(words $(1)),$(1))))

$(foreach step,$(run_builds) $(run_checks),\
  $(eval $(call run_step,$(step),$$(MAKE) --no-print-directory -j 1 $(step) RUN_STEPS=)))
$(call run_chain,$(run_checks))

# A sign-off reads the built layout and writes only under its own folder. The later releases' sign-offs take
# longest and go first. The rest follow in a snake over the places (1 2 3 3 2 1 ...), so that the places that
# get three runs get the shorter ones.
run_level = ifr_$(subst -,_,$(1:signoff-%=%))
run_signoff_order = $(strip $(call reverse,$(run_signoffs)))
run_first_signoffs = $(shell seq $(RUN_SIGNOFFS_AT_ONCE))
run_signoff_after = $(shell awk -v count=$(words $(run_signoff_order)) -v places=$(RUN_SIGNOFFS_AT_ONCE) 'BEGIN { \
  for (i = places + 1; i <= count; i++) { \
    round = int((i - 1) / places); column = (i - 1) % places; \
    place = round % 2 ? places - 1 - column : column; \
    printf "%d:%d ", i, (round - 1) * places + (round % 2 ? place : places - 1 - place) + 1 } }')

# index in run_signoff_order
define run_signoff
$(call run_step,$(word $(1),$(run_signoff_order)),signoff run signoff/$(call run_level,$(word $(1),$(run_signoff_order))).toml \
  -j $(RUN_SIGNOFF_JOBS) $(RUN_FLAGS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(call run_level,$(word $(1),$(run_signoff_order))),\
  $(if $(filter-out 1,$(filter $(1),$(run_first_signoffs))),$(shell expr $(1) \* $(RUN_STAGGER) - $(RUN_STAGGER))))
$(if $(filter $(1),$(run_first_signoffs)),,$(call run_result,$(word $(1),$(run_signoff_order))): \
  | $(call run_result,$(word $(patsubst $(1):%,%,$(filter $(1):%,$(run_signoff_after))),$(run_signoff_order))))
endef
$(foreach index,$(shell seq $(words $(run_signoff_order))),$(eval $(call run_signoff,$(index))))

# An identity step runs no make, since it only reads the built files. Where the check fails, the step signs the
# level off in full, and its result is the sign-off's. The steps run one after another, so that no more than
# one such sign-off joins those of the LP levels.
run_identity_level = ifr_$(subst -,_,$(1:identity-%=%))
run_identity = { $(call identity_check,$(call run_identity_level,$(1))) || { echo 'signing off in full'; \
  signoff run signoff/$(call run_identity_level,$(1)).toml -j $(RUN_SIGNOFF_JOBS) $(RUN_FLAGS) $(SIGNOFF_FLAGS) \
  --out $(BUILD)/signoff/$(call run_identity_level,$(1)); }; }
$(foreach step,$(run_identities),$(eval $(call run_step,$(step),$(call run_identity,$(step)))))
$(call run_chain,$(run_identities))

# The windows are counted once the level's draws and its sign-off have ended.
$(foreach level,$(run_draw_levels),\
  $(foreach seed,$(DRC_SEEDS),$(eval $(call run_step,drc-draw-$(level)-$(seed),$(call drc_draw,$(level),$(seed),$(RUN_DRC_JOBS))))) \
  $(eval $(call run_step,drc-draws-$(level),$(call drc_windows,$(level)))) \
  $(eval $(call run_result,drc-draws-$(level)): $(call run_result,$(foreach seed,$(DRC_SEEDS),drc-draw-$(level)-$(seed)) \
    $(filter signoff-$(subst _,-,$(level)),$(run_signoffs)))))

endif

run-builds: $(call run_result,$(run_builds))
	@:

# the identity steps first, so that a changed level's sign-off starts early, then the line of checks, the
# sign-offs and the draws
run-pool: $(call run_result,$(run_identities) $(run_checks) $(run_signoff_order) $(run_draws) \
  $(addprefix drc-draws-,$(run_draw_levels)))
	@:
