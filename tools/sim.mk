# Command lines of the simulator

POPPY ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1

# top module, argument file, log
simulate = $(POPPY) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) --top $(1) -f $(2) > $(3) 2>&1

# lines of an argument file
sim_define = +define+$(1)
sim_no_timing = -nospecify
sim_include_args = -f $(1)

simulation_version = $(POPPY) --version
