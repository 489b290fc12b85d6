# GATE SIMULATION FROM A RANDOM START
# As simulate_gates, with every cell's state drawn from seed $(5) in place of unknown, for runs whose activity
# gives a power figure: a flop that stays unknown would count as low in every cycle.
simulate_gates_random = $(SIM) sim --top $(1) -nospecify --threads $(SIM_THREADS) -initreg random:$(5) \
  $(addprefix -v ,$(2)) $(3) $(4)
