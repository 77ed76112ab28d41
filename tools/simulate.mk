# Simulation commands of the checks

SIM_TOOL := poppy

# Four-state run: $(call simulate,FILE_LIST,TOPS,LOG,ARGUMENTS)
# Path delays and timing checks are off, because both the RTL and the netlist run with zero delays.
simulate = $(SIM_TOOL) sim -f $(1) $(addprefix --top ,$(2)) --timescale 1ns/1ps -nospecify --threads $(THREADS) $(4) 2>&1 \
	| tee $(3) | grep --line-buffered -v ': warning:'

# Timed run of a routed netlist: $(call simulate_timed,FILE_LIST,TOP,SDF_FILES,TIMING_REPORT,LOG,ARGUMENTS)
# Each SDF file is annotated at its maximum into TOP's instance dut. Timing checks write every violation to
# TIMING_REPORT and leave the flip-flops as they are, because the first stage of a synchronizer violates by
# design and would otherwise go unknown. One simulation uses one thread, so runs go side by side.
simulate_timed = $(SIM_TOOL) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads 1 \
	$(foreach file,$(3),-sdf max:$(2).dut=$(file)) +no_notifier -tchk_report $(4) $(6) 2>&1 \
	| tee $(5) | grep --line-buffered -v -e ': warning:' -e '^\[sdf\]' -e '^\[tchk\]'

# Annotation and violations of a timed run: $(call timing_violations,LOG,TIMING_REPORT,OUTPUT)
# OUTPUT lists the violations in picoseconds (time_ps, instance, check, limit_ps, short_ps). It is written only
# when every SDF file was annotated in full and the log holds no error of the simulator.
timing_violations = $(CHECK_PYTHON) tools/timing_violations.py $(1) $(2) $(3)

sim-version:
	@$(SIM_TOOL) --version

.PHONY: sim-version

