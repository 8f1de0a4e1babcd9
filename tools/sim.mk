# Simulation
# $(call simulate,FILE_LIST,TOP,PLUSARGS) compiles and runs one testbench run
# $(call simulate_random_start,FILE_LIST,TOP,PLUSARGS,MODULE,SEED) runs it with MODULE
# started from a random two-state value, drawn from SEED
# SIM_BUILD_THREADS caps the threads of each compile
SIM_TOOL := poppy
SIM_BUILD_THREADS ?= 4
simulate = $(SIM_TOOL) sim --threads 1 --build-threads $(SIM_BUILD_THREADS) -f $(1) --top $(2) $(3)
simulate_random_start = $(SIM_TOOL) sim --threads 1 --build-threads $(SIM_BUILD_THREADS) -f $(1) --top $(2) --two-state=random:$(5) --two-state-module $(4) $(3)
