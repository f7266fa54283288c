# SIMULATION
# Four states, every register and net starting at X, and a fixed seed so that
# a run repeats exactly. The exit status is 1 on $error or a failed assertion.
SIM := poppy
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null | head -n 1)
SIM_SEED := 1

# $(call simulate,FILE LIST,TOP MODULE)
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(THREADS) \
    --build-threads $(THREADS)

# $(call simulate_netlist,FILE LIST,TOP MODULE)
# Netlists run at zero delay: the kit's models keep their timing checks and
# path delays in specify blocks, which are left out.
simulate_netlist = $(call simulate,$(1),$(2)) -nospecify
