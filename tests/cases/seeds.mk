# Seeds and run lengths of the project's own simulation runs, read by the Makefile
# (the sign-off bench runs and their seeds are in design.json, in the sign-off command's format)

# core clock mux alone: phase seeds of clk_eth, clk_otn and clk_scan
CLOCK_MUX_SEEDS := $(shell seq 1 20)
# scan shift through all chains on the routed netlist: the seed of the shifted pattern
SCAN_SEED := 1
# mode switch on the RTL: phase seeds
SWITCH_RTL_SEEDS := $(shell seq 1 10)
# mode switch on the routed netlist: switch rounds each way
SWITCH_ROUNDS ?= 3
