# Own sign-off checks

# Keep the including Makefile's default goal
checks_default_goal := $(.DEFAULT_GOAL)

BUILD ?= build
FLOW ?= $(BUILD)/flow
THREADS ?= 4
DESIGN ?= design.json
CHECKS := $(BUILD)/checks
CHECK_FINAL := $(FLOW)/final
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_TIMEOUT ?= 1800

include tools/simulate.mk tools/measure.mk
include scripts/reset_domains.mk

.PHONY: checks check-topmetal2 check-scan check-xcheck check-gates check-clock-tree check-power check-reset-domains
.PHONY: mask-layers check-mask-layers-case
.PHONY: checks-cases check-topmetal2-case check-scan-case check-xcheck-case check-gates-case gate-case-run check-clock-tree-case check-power-case

checks: check-topmetal2 check-scan check-xcheck check-gates check-clock-tree check-power check-reset-domains

checks-cases: check-topmetal2-case check-scan-case check-xcheck-case check-gates-case check-clock-tree-case check-power-case check-mask-layers-case

# Kit models for simulation
kit_views := $(PDK_ROOT)/ihp-sg13g2/libs.ref
cell_models := -v $(kit_views)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(kit_views)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
sram_models := $(foreach size,512x32 512x16,-v $(kit_views)/sg13g2_sram/verilog/RM_IHPSG13_2P_$(size)_c2_bm_bist.v) \
	-v $(kit_views)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))$(1)))')

# Expect a check to fail on a bad input: $(call expect_failure,COMMAND,LOG,MESSAGE)
# A case passes only when the check fails and says why, so that a crash or a missing tool is never taken for it.
define expect_failure
	@if $(1); then echo "checks: FAIL the check passed on the bad input"; exit 1; fi
	@grep -q -- '$(3)' $(2) || { echo "checks: FAIL the check did not say '$(3)', see $(2)"; exit 1; }
	@echo "checks: the check failed on the bad input, as it must"
endef

# TopMetal2 spacing
TOPMETAL2_CASE := tests/cases/topmetal2_close_lines.gds

check-topmetal2:
	@echo "checks: TopMetal2 spacing in $(CHECK_FINAL)/match_finder.gds"
	@timeout 600 $(CHECK_PYTHON) scripts/check_topmetal2.py $(CHECK_FINAL)/match_finder.gds

check-topmetal2-case:
	@mkdir -p $(CHECKS)
	@echo "checks: TopMetal2 spacing in $(TOPMETAL2_CASE)"
	$(call expect_failure,timeout 600 $(CHECK_PYTHON) scripts/check_topmetal2.py $(TOPMETAL2_CASE) | tee $(CHECKS)/topmetal2_case.log,$(CHECKS)/topmetal2_case.log,FAIL 1 TM2.bR violations)

# Scan shift on the routed netlist
SCAN := $(CHECKS)/scan
scan_files = printf '%s\n' $(cell_models) $(sram_models) $(1) scripts/scan_shift_tb.sv > $(2)
scan_flops = $$(grep -c '^ *sg13g2_sdf' $(1))

check-scan:
	@mkdir -p $(SCAN)
	@$(call scan_files,$(CHECK_FINAL)/match_finder.v,$(SCAN)/files.f)
	@echo "checks: scan shift of $(CHECK_FINAL)/match_finder.v"
	@flops=$(call scan_flops,$(CHECK_FINAL)/match_finder.v) && \
	timeout $(CHECK_TIMEOUT) $(call simulate,$(SCAN)/files.f,scan_shift_tb,$(SCAN)/run.log,+flops=$$flops)
	@grep -q '^SCAN PASS' $(SCAN)/run.log

check-scan-case:
	@mkdir -p $(SCAN)_case
	@python3 tests/cases/scan_broken_link.py $(CHECK_FINAL)/match_finder.v $(SCAN)_case/match_finder.v
	@$(call scan_files,$(SCAN)_case/match_finder.v,$(SCAN)_case/files.f)
	$(call expect_failure,flops=$(call scan_flops,$(SCAN)_case/match_finder.v) && \
	timeout $(CHECK_TIMEOUT) $(call simulate,$(SCAN)_case/files.f,scan_shift_tb,$(SCAN)_case/run.log,+flops=$$flops),$(SCAN)_case/run.log,^SCAN FAIL)

# Unknown control outputs of the RTL after reset
XCHECK := $(CHECKS)/xcheck
XCHECK_FAULT := tests/faults/stream_in_fill_reset.patch
xcheck_files = printf '%s\n' $(cell_models) $(sram_models) $(addprefix $(1)/,$(call design_list,["files"])) scripts/xcheck_tb.sv > $(2)

check-xcheck:
	@mkdir -p $(XCHECK)
	@$(call xcheck_files,.,$(XCHECK)/files.f)
	@echo "checks: control outputs of the RTL after reset"
	@timeout $(CHECK_TIMEOUT) $(call simulate,$(XCHECK)/files.f,xcheck_tb,$(XCHECK)/run.log,)
	@grep -q '^XCHECK PASS' $(XCHECK)/run.log

check-xcheck-case:
	@rm -rf $(XCHECK)_case && mkdir -p $(XCHECK)_case
	@cp -r rtl $(XCHECK)_case/
	@patch -s -p1 -d $(XCHECK)_case < $(XCHECK_FAULT)
	@$(call xcheck_files,$(XCHECK)_case,$(XCHECK)_case/files.f)
	@echo "checks: control outputs of the RTL with $(XCHECK_FAULT)"
	$(call expect_failure,timeout $(CHECK_TIMEOUT) $(call simulate,$(XCHECK)_case/files.f,xcheck_tb,$(XCHECK)_case/run.log,),$(XCHECK)_case/run.log,^XCHECK FAIL)

# Clock gate assertions on the RTL, in every run of the bench
# The sign-off bench may not reach inside the design, so the checks that are bound into its modules run here.
GATES := $(CHECKS)/gates
GATE_TESTS ?= .
GATES_CASE_FAULT := tests/faults/packer_output_skid_beat.patch
GATES_CASE_TEST := test=stalls
gate_checks = $(firstword $(call design_list,["bench"]["inc"]))/tb_gate_checks.sv
gate_files = printf '%s\n' $(cell_models) $(addprefix +incdir+,$(call design_list,["bench"]["inc"])) \
	$(addprefix $(1)/,$(call design_list,["files"])) $(call design_list,["bench"]["files"]) $(gate_checks) > $(2)
gate_runs = python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN)"))["bench"]["plusargs"]))' | grep -e '$(1)'

# Run the entries that match a pattern: $(call gate_run,FILE_LIST,PATTERN,FOLDER)
define gate_run
	@$(call gate_runs,$(2)) > $(3)/runs.txt
	@status=0; while read -r plusargs; do \
	  log=$(3)/$$(echo "$$plusargs" | tr -c 'a-z0-9\n' '_').log; \
	  echo "checks: clock gate assertions in $$plusargs"; \
	  timeout $(CHECK_TIMEOUT) $(call simulate,$(1),tb_match_finder,$$log,$$plusargs +period_ns=8) \
	    | grep --line-buffered -e '^BENCH' -e 'gate check'; \
	  if ! grep -q '^BENCH PASS' $$log || grep -q 'gate check' $$log; then echo "checks: FAIL $$plusargs, see $$log"; status=1; fi; \
	done < $(3)/runs.txt; \
	test -s $(3)/runs.txt && exit $$status
endef

check-gates:
	@mkdir -p $(GATES)
	@$(call gate_files,.,$(GATES)/files.f)
	$(call gate_run,$(GATES)/files.f,$(GATE_TESTS),$(GATES))

check-gates-case:
	@rm -rf $(GATES)_case && mkdir -p $(GATES)_case
	@cp -r rtl $(GATES)_case/
	@patch -s -p1 -d $(GATES)_case < $(GATES_CASE_FAULT)
	@$(call gate_files,$(GATES)_case,$(GATES)_case/files.f)
	@echo "checks: clock gate assertions with $(GATES_CASE_FAULT)"
	$(call expect_failure,$(MAKE) --no-print-directory gate-case-run > $(GATES)_case/run.log 2>&1,$(GATES)_case/run.log,gate check: the packer offered a beat)

gate-case-run:
	$(call gate_run,$(GATES)_case/files.f,$(GATES_CASE_TEST),$(GATES)_case)

# Clock trees and utilization
CLOCK := $(CHECKS)/clock_tree
CLOCK_MODES ?= func shift
CLOCK_CORNERS ?= slow fast
CLOCK_MAX_INSERTION_NS ?= 2.5
CLOCK_MAX_SKEW_NS ?= 0.35
CLOCK_CASE_SDC := tests/cases/clock_slew_limit.sdc
clock_env = CHECK_DB=$(CHECK_FINAL)/match_finder.odb CHECK_MAX_INSERTION=$(CLOCK_MAX_INSERTION_NS) CHECK_MAX_SKEW=$(CLOCK_MAX_SKEW_NS)

check-clock-tree:
	@status=0; \
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  mkdir -p $(CLOCK)/$$mode; \
	  $(clock_env) CHECK_SDC=constraints/$$mode.sdc CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_OUTPUT=$(CLOCK)/$$mode \
	  timeout 900 $(call measure_layout,scripts/layout_figures.tcl,$(CLOCK)/$$mode/$$corner.log) || status=1; \
	done; done; \
	exit $$status

check-clock-tree-case:
	@mkdir -p $(CLOCK)_case
	$(call expect_failure,$(clock_env) CHECK_SDC=$(CLOCK_CASE_SDC) CHECK_MODE=func CHECK_CORNER=fast CHECK_OUTPUT=$(CLOCK)_case \
	timeout 900 $(call measure_layout,scripts/layout_figures.tcl,$(CLOCK)_case/fast.log),$(CLOCK)_case/fast.log,over the clock-path slew limit)

# Idle power against the workload's
POWER := $(CHECKS)/power
POWER_IDLE_NS ?= 10000 50000
POWER_WORKLOAD_NS ?= 40000 60000
# The specification's limit is 15%. Release 1.3 held every revision to 14.0%, where release 1.1 stood without spares.
# The trees of release 1.4 hold about 180 more buffers, 0.3 mW of the idle figure, so the check takes the limit itself.
POWER_MAX_RATIO ?= 0.150
POWER_CASE_LOG := tests/cases/power_busy_idle.log
# Cut a dump at its $dumpoff, because the reader averages activity up to the last time stamp, which the
# simulator writes at the end of the run.
cut_dump = sed -i '/^\$$dumpoff/,$$d' $(1)
bench_passed = grep -q '^BENCH PASS' $(1) || { echo "checks: FAIL the run in $(1) did not pass"; exit 1; }
CHECK_PARASITICS ?= extract
power_env = CHECK_DB=$(CHECK_FINAL)/match_finder.odb CHECK_SDC=constraints/func.sdc CHECK_MAX_RATIO=$(POWER_MAX_RATIO) \
	CHECK_PARASITICS=$(CHECK_PARASITICS)

$(POWER)/files.f: FORCE
	@mkdir -p $(POWER)
	@printf '%s\n' $(cell_models) $(addprefix +incdir+,$(call design_list,["bench"]["inc"])) \
	  $(call design_list,["bench"]["files"]) $(CHECK_FINAL)/match_finder.v scripts/power_window.sv > $@

$(POWER)/idle.log: $(POWER)/files.f
	@echo "checks: idle run on $(CHECK_FINAL)/match_finder.v, dumped from $(word 1,$(POWER_IDLE_NS)) to $(word 2,$(POWER_IDLE_NS)) ns"
	@timeout $(CHECK_TIMEOUT) $(call simulate,$<,tb_match_finder power_window,$@,+test=idle +vcd=$(POWER)/idle.vcd \
	  +dump_from_ns=$(word 1,$(POWER_IDLE_NS)) +dump_to_ns=$(word 2,$(POWER_IDLE_NS)))
	@$(call bench_passed,$@)
	@$(call cut_dump,$(POWER)/idle.vcd)

$(POWER)/workload.log: $(POWER)/files.f
	@echo "checks: workload run on $(CHECK_FINAL)/match_finder.v, dumped from $(word 1,$(POWER_WORKLOAD_NS)) to $(word 2,$(POWER_WORKLOAD_NS)) ns"
	@timeout $(CHECK_TIMEOUT) $(call simulate,$<,tb_match_finder power_window,$@,+test=workload +vcd=$(POWER)/workload.vcd \
	  +dump_from_ns=$(word 1,$(POWER_WORKLOAD_NS)) +dump_to_ns=$(word 2,$(POWER_WORKLOAD_NS))) | grep --line-buffered -v 's_tready low'
	@$(call bench_passed,$@)
	@$(call cut_dump,$(POWER)/workload.vcd)

check-power: $(POWER)/idle.log $(POWER)/workload.log
	@$(power_env) CHECK_OUTPUT=$(POWER) CHECK_IDLE_VCD=$(POWER)/idle.vcd CHECK_IDLE_LOG=$(POWER)/idle.log \
	CHECK_WORKLOAD_VCD=$(POWER)/workload.vcd CHECK_WORKLOAD_LOG=$(POWER)/workload.log \
	timeout $(CHECK_TIMEOUT) $(call measure_layout,scripts/power_ratio.tcl,$(POWER)/power_ratio.log)

# The case gives the workload's dump as the idle run, which leaves the input busy through the idle window.
check-power-case: $(POWER)/workload.log
	@mkdir -p $(POWER)_case
	$(call expect_failure,$(power_env) CHECK_OUTPUT=$(POWER)_case CHECK_IDLE_VCD=$(POWER)/workload.vcd CHECK_IDLE_LOG=$(POWER_CASE_LOG) \
	CHECK_WORKLOAD_VCD=$(POWER)/workload.vcd CHECK_WORKLOAD_LOG=$(POWER)/workload.log \
	timeout $(CHECK_TIMEOUT) $(call measure_layout,scripts/power_ratio.tcl,$(POWER)_case/power_ratio.log),$(POWER)_case/power_ratio.log,FAIL idle cell power)

# Clock reset across the clk-pclk crossings, timed on the routed netlist
# The sweep windows come from the netlist's own reset paths, widened by RESET_CROSSING_MARGIN_PS on each side. A
# window of the link clear's synchronizer times a single pin, and is widened by RESET_CROSSING_SYNC_MARGIN_PS.
# RESET_CROSSING_KEPT lists the pclk registers that rst_n leaves alone, at which no timing check may fail. prdata_q
# is left out, because its value counts only with pready, which the bench checks.
RESET_CROSSING := $(CHECKS)/reset_crossing
RESET_CROSSING_FINAL ?= $(CHECK_FINAL)
RESET_CROSSING_TB ?= tb/reset_crossing_tb.sv
RESET_CROSSING_CORNER ?= slow
RESET_CROSSING_PULSE_PERCENT ?= 0
RESET_CROSSING_MARGIN_PS ?= 500
RESET_CROSSING_SYNC_MARGIN_PS ?= 300
RESET_CROSSING_EVENTS_STEP_PS ?= 5
RESET_CROSSING_KINDS_STEP_PS ?= 5
RESET_CROSSING_ACCESS_STEP_PS ?= 5
RESET_CROSSING_SLOTS_STEP_PS ?= 10
RESET_CROSSING_KINDS_RUNS ?= 6
RESET_CROSSING_SLOTS_RUNS ?= 0
RESET_CROSSING_SPARES ?=
RESET_CROSSING_KEPT := u_regs.irq_status u_regs.irq_enable u_regs.irq_q u_regs.pready_q u_regs.pslverr_q \
	u_regs.access_pending u_regs.controls
RESET_CROSSING_CASE_FINAL ?=
reset_crossing_slices = $(shell seq $(RESET_CROSSING_KINDS_RUNS))
reset_crossing_slot_slices = $(shell seq $(RESET_CROSSING_SLOTS_RUNS))
reset_crossing_runs = events access $(addprefix kinds_,$(reset_crossing_slices)) $(addprefix slots_,$(reset_crossing_slot_slices))
reset_crossing_files = printf '%s\n' $(cell_models) $(sram_models) $(dir $(RESET_CROSSING_TB))mf_model.sv \
	$(RESET_CROSSING_FINAL)/match_finder.v $(RESET_CROSSING_TB) > $(RESET_CROSSING)/files.f
reset_crossing_sdf = $(RESET_CROSSING)/match_finder_$(RESET_CROSSING_CORNER).sdf $(RESET_CROSSING)/match_finder_pulse.sdf
# Bounds of a group's windows in ps, widened by the margin and set on a 5 ps grid: $(call reset_crossing_windows,GROUP)
reset_crossing_windows = $$(grep '^reset_crossing_sdf: window $(1) [0-9.]* [0-9.]* ns' $(RESET_CROSSING)/sdf.log \
	| awk '{ margin = /synchronizer/ ? $(RESET_CROSSING_SYNC_MARGIN_PS) : $(RESET_CROSSING_MARGIN_PS); \
	  printf "%s%d:%d", (NR > 1 ? "," : "+windows_ps="), int(($$4 * 1000 - margin) / 5) * 5, int(($$5 * 1000 + margin) / 5 + 1) * 5 }')
reset_crossing_run = timeout $(CHECK_TIMEOUT) $(call simulate_timed,$(RESET_CROSSING)/files.f,reset_crossing_tb,$(reset_crossing_sdf),\
	$(RESET_CROSSING)/$(1).timing,$(RESET_CROSSING)/$(1).log,$(2))
# Name the spare flip-flops of a violation list by the registers they hold: $(call reset_crossing_names,VIOLATIONS)
reset_crossing_names = awk -v OFS='\t' 'NR == FNR { register[$$1] = $$2; next } \
	{ at = index($$2, ".dut."); name = substr($$2, at + 5); if (at && (name in register)) $$2 = substr($$2, 1, at + 4) register[name] } 1' \
	FS=' ' $(RESET_CROSSING)/spares.txt FS='\t' $(1) > $(1).named && mv $(1).named $(1)

# ECO 3 runs the check on its own layout and bench, with the slots part for bit 8
# Its new registers lie on spare flip-flops, which the report knows by their registers' names from the spare report.
# The kinds part gets three simulations in place of six, so that eight still run side by side.
check-reset-crossing-eco3 check-reset-crossing-eco3-case: RESET_CROSSING = $(CHECKS)/reset_crossing_eco3
check-reset-crossing-eco3: RESET_CROSSING_FINAL = $(BUILD)/eco3/final
check-reset-crossing-eco3: RESET_CROSSING_TB = $(BUILD)/eco3/source/tb/reset_crossing_tb.sv
check-reset-crossing-eco3: RESET_CROSSING_SPARES = $(RESET_CROSSING_FINAL)/../reports/eco_spares.rpt
check-reset-crossing-eco3: RESET_CROSSING_KINDS_RUNS = 3
check-reset-crossing-eco3: RESET_CROSSING_SLOTS_RUNS = 3

.PHONY: check-reset-crossing check-reset-crossing-eco3 check-reset-crossing-case check-reset-crossing-eco3-case

check-reset-crossing check-reset-crossing-eco3:
	@rm -rf $(RESET_CROSSING) && mkdir -p $(RESET_CROSSING)
	@for file in $(RESET_CROSSING_FINAL)/match_finder.v $(RESET_CROSSING_FINAL)/match_finder.odb $(RESET_CROSSING_TB) \
	  $(RESET_CROSSING_SPARES); do \
	  test -s $$file || { echo "checks: FAIL no $$file"; exit 1; }; \
	done
	@echo "checks: clk reset across the crossings of $(RESET_CROSSING_FINAL)/match_finder.v, $(RESET_CROSSING_CORNER) corner"
	@CHECK_DB=$(RESET_CROSSING_FINAL)/match_finder.odb CHECK_SDC=constraints/func.sdc CHECK_CORNER=$(RESET_CROSSING_CORNER) \
	CHECK_OUTPUT=$(RESET_CROSSING) CHECK_PULSE_PERCENT=$(RESET_CROSSING_PULSE_PERCENT) \
	timeout 900 $(call measure_layout,scripts/reset_crossing_sdf.tcl,$(RESET_CROSSING)/sdf.log)
	@for group in events access; do \
	  grep -q "^reset_crossing_sdf: window $$group " $(RESET_CROSSING)/sdf.log \
	    || { echo "checks: FAIL no $$group window in $(RESET_CROSSING)/sdf.log"; exit 1; }; \
	done
	@if [ -n "$(RESET_CROSSING_SPARES)" ]; then \
	  sed -n '/^# registers on spare flip-flops/,/^# /{/^#/!p}' $(RESET_CROSSING_SPARES) | awk '{ print $$1, $$2 }' \
	    > $(RESET_CROSSING)/spares.txt; \
	  test -s $(RESET_CROSSING)/spares.txt \
	    || { echo "checks: FAIL no registers on spare flip-flops in $(RESET_CROSSING_SPARES)"; exit 1; }; \
	  echo "checks: $$(wc -l < $(RESET_CROSSING)/spares.txt) spare flip-flops named by their registers, from $(RESET_CROSSING_SPARES)"; \
	fi
	@$(reset_crossing_files)
	@events="$(call reset_crossing_windows,events)"; access="$(call reset_crossing_windows,access)"; \
	echo "checks: bench $(RESET_CROSSING_TB), events $$events, access $$access"; \
	$(call reset_crossing_run,events,+part=events $$events +step_ps=$(RESET_CROSSING_EVENTS_STEP_PS)) & \
	$(call reset_crossing_run,access,+part=access $$access +step_ps=$(RESET_CROSSING_ACCESS_STEP_PS)) & \
	for slice in $(reset_crossing_slices); do \
	  $(call reset_crossing_run,kinds_$$slice,+part=kinds $$events +step_ps=$(RESET_CROSSING_KINDS_STEP_PS) \
	    +slice=$$((slice - 1)) +slices=$(RESET_CROSSING_KINDS_RUNS)) & \
	done; \
	for slice in $(reset_crossing_slot_slices); do \
	  $(call reset_crossing_run,slots_$$slice,+part=slots $$events +step_ps=$(RESET_CROSSING_SLOTS_STEP_PS) \
	    +slice=$$((slice - 1)) +slices=$(RESET_CROSSING_SLOTS_RUNS)) & \
	done; \
	wait
	@for run in $(reset_crossing_runs); do \
	  $(call timing_violations,$(RESET_CROSSING)/$$run.log,$(RESET_CROSSING)/$$run.timing,$(RESET_CROSSING)/$$run.violations) \
	    && if [ -n "$(RESET_CROSSING_SPARES)" ]; then $(call reset_crossing_names,$(RESET_CROSSING)/$$run.violations); fi; \
	done; true
	@$(CHECK_PYTHON) scripts/reset_crossing_report.py $(RESET_CROSSING) $(reset_crossing_runs) --kept $(RESET_CROSSING_KEPT) \
	  | tee $(RESET_CROSSING)/report.log
	@grep -q '^RESET CROSSING PASS' $(RESET_CROSSING)/report.log

# The case runs the check on a layout of release 1.4 or earlier, whose link reset clears the pclk halves at once,
# so that registers that rst_n leaves alone take values formed from their clears. It passes on the report's count
# of failed points, not on a crash. The ECO 3 case takes such an ECO 3 layout from RESET_CROSSING_ECO3_CASE_FINAL.
RESET_CROSSING_CASE_MESSAGE := ^reset_crossing: [0-9]* points in [0-9]* runs, [1-9][0-9]* failed
RESET_CROSSING_ECO3_CASE_FINAL ?=
check-reset-crossing-eco3-case: RESET_CROSSING_CASE_FINAL = $(RESET_CROSSING_ECO3_CASE_FINAL)

check-reset-crossing-case check-reset-crossing-eco3-case:
	@test -n "$(RESET_CROSSING_CASE_FINAL)" || { echo "checks: FAIL name a layout of release 1.4 or earlier for $@"; exit 1; }
	@mkdir -p $(CHECKS)
	@echo "checks: clk reset across the crossings of $(RESET_CROSSING_CASE_FINAL), which must fail"
	$(call expect_failure,$(MAKE) --no-print-directory $(@:-case=) RESET_CROSSING_FINAL=$(RESET_CROSSING_CASE_FINAL) \
	  RESET_CROSSING=$(RESET_CROSSING)_case > $(RESET_CROSSING)_case.log 2>&1,$(RESET_CROSSING)_case.log,$(RESET_CROSSING_CASE_MESSAGE))

FORCE:

.DEFAULT_GOAL := $(checks_default_goal)

# Mask layers of each ECO revision against the base
# The check reads both GDS files and fails if a front-end layer or a standard cell's place differs.
MASK_BASE_GDS ?= $(FLOW)/final/match_finder.gds

mask-layers:
	@mkdir -p $(CHECKS)
	@for revision in eco1 eco2 eco3; do \
	  $(CHECK_PYTHON) scripts/mask_layers.py $(MASK_BASE_GDS) $(BUILD)/$$revision/final/match_finder.gds \
	    $(CHECKS)/mask_layers_$$revision.txt || exit 1; \
	done

check-mask-layers-case:
	@mkdir -p $(CHECKS)/mask_layers_case
	@$(CHECK_PYTHON) tests/cases/mask_layers_moved_cell.py $(CHECKS)/mask_layers_case
	$(call expect_failure,$(CHECK_PYTHON) scripts/mask_layers.py $(CHECKS)/mask_layers_case/base.gds \
	  $(CHECKS)/mask_layers_case/moved.gds $(CHECKS)/mask_layers_case/report.txt > $(CHECKS)/mask_layers_case/check.log 2>&1,$(CHECKS)/mask_layers_case/check.log,front-end layers differ)

# Spare flip-flop moved to another clock leaf
# The specification's spare-cell section states from this run that the frozen clock-tree check refuses such a
# move. The target passes when sign-off's frozen check fails on clock_tree and on nothing else.
.PHONY: spare-clock-move
SPARE_MOVE := $(CHECKS)/spare_clock_move

spare-clock-move:
	@mkdir -p $(SPARE_MOVE)
	@FLOW_OUTPUT=$(SPARE_MOVE) FLOW_REPORTS=$(SPARE_MOVE) FLOW_SDC=constraints/flow.sdc FLOW_TOP=match_finder \
	FLOW_INPUT_DB=$(FLOW)/final/match_finder.odb $(call measure_layout,tests/cases/spare_clock_move.tcl,$(SPARE_MOVE)/move.log)
	@signoff run tests/cases/spare_clock_move.toml --only frozen --out $(SPARE_MOVE)/signoff > $(SPARE_MOVE)/frozen.log 2>&1 || true
	@grep -E '^(PASS|FAIL) +frozen|fail (clock_tree|placement|base_layers)' $(SPARE_MOVE)/frozen.log
	@grep -q 'fail clock_tree' $(SPARE_MOVE)/frozen.log && ! grep -q 'fail placement\|fail base_layers' $(SPARE_MOVE)/frozen.log \
	  || { echo "spare-clock-move: FAIL the frozen check did not fail on clock_tree alone"; exit 1; }
	@echo "spare-clock-move: the frozen clock_tree check refuses a spare flip-flop moved to another leaf"
