SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# options of the router's repair for the release 1.1 ECO stage
ECO_REPAIR_HOOK := tools/eco_repair.tcl

# SYNTHESIS
# The run record makes the exit code tell how the run ended, so a run that stopped early fails the target.
define synthesize
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl \
	    $(SYNTH_DIR) $(NUM_CLASSES) $(THREADS) $(SYNTH_SDC) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log
endef

# SIMULATION
# One run of a bench: top, sources, plusargs. Kit cells instantiated in the RTL come from CELL_MODELS.
simulate = $(SIM) sim --top $(1) $(addprefix -v ,$(CELL_MODELS)) $(2) $(3)

# FOUR-STATE CHECK
# Every register and macro must start unknown here, so no two-state or initial-value option is added.
simulate_four_state = $(SIM) sim --top $(1) $(addprefix -v ,$(CELL_MODELS)) $(2) $(3)

# GATE SIMULATION
# One run on a netlist: top, cell models, sources, plusargs. The cells run without their specify
# blocks, with zero delay, and the netlist starts unknown as the RTL does.
SIM_THREADS ?= 4
simulate_gates = $(SIM) sim --top $(1) -nospecify --threads $(SIM_THREADS) $(addprefix -v ,$(2)) $(3) $(4)

include tools/equiv.mk
