# Simulation commands of the checks

SIM_TOOL := poppy

# Four-state run: $(call simulate,FILE_LIST,TOPS,LOG,ARGUMENTS)
# Path delays and timing checks are off, because both the RTL and the netlist run with zero delays.
simulate = $(SIM_TOOL) sim -f $(1) $(addprefix --top ,$(2)) --timescale 1ns/1ps -nospecify --threads $(THREADS) $(4) 2>&1 \
	| tee $(3) | grep --line-buffered -v ': warning:'

sim-version:
	@$(SIM_TOOL) --version

.PHONY: sim-version
