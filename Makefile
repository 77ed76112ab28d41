# Match finder build

BUILD ?= build
THREADS ?= 4
DESIGN ?= design.json
FLOW ?= $(BUILD)/flow
PICTURE ?= runs/images/match_finder_placed.png
CHECK_SETTINGS ?= flow/settings.tcl

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk
include scripts/checks.mk

LAYOUT := $(FLOW)/layout
FINAL := $(FLOW)/final
REPORTS := $(FLOW)/reports
design_key = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN)")); v = d.get("$(1)") or ""; print(" ".join(v) if isinstance(v, list) else v)')

# Content stamps
# A stamp is rewritten only when the hashes of its inputs change, so stages redo on content and not on dates.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@echo "threads $(THREADS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

.PHONY: synth floorplan place clock route flow early bench ci-bench model check-floorplan check-floorplan-bad check-routed
.PHONY: equivalence equivalence-releases picture views signoff ci clean-flow FORCE

# Synthesis
SYNTH_NETLIST := $(FLOW)/synth/match_finder.v

synth: $(SYNTH_NETLIST)

$(FLOW)/synth.stamp: FORCE
	@test -f $(DESIGN) || { echo "synth: $(DESIGN) is missing"; exit 1; }
	$(call stamp,$(DESIGN) $(call design_key,files) tools/synth.tcl constraints/flow.sdc constraints/func.sdc)

$(SYNTH_NETLIST): $(FLOW)/synth.stamp
	@mkdir -p $(dir $@)
	@echo "synth: $(call design_key,top) from $(DESIGN)"
	@SYNTH_TOP="$(call design_key,top)" SYNTH_FILES="$(call design_key,files)" SYNTH_INCLUDES="$(call design_key,inc)" \
	SYNTH_SDC=constraints/flow.sdc SYNTH_OUTPUT=$(dir $@) SYNTH_THREADS=$(THREADS) \
	$(call synthesize,$(dir $@)synth.log) || { tail -20 $(dir $@)synth.log; exit 1; }
	@grep -E "^synth:|^cells|^area|^worst" $(dir $@)synth.log

# Layout stages
# Each stage reads the database of the one before and writes its own, with a DEF beside it.
FLOW_SCRIPTS := flow/settings.tcl flow/load.tcl constraints/flow.sdc constraints/func.sdc $(LAYOUT_HOOKS)
layout_env = FLOW_OUTPUT=$(LAYOUT) FLOW_REPORTS=$(REPORTS) FLOW_SDC=constraints/flow.sdc FLOW_TOP=match_finder

$(LAYOUT)/1_floorplan.stamp: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(FLOW_SCRIPTS) flow/floorplan.tcl flow/pins_release_1_0.tcl $(SYNTH_NETLIST))
$(LAYOUT)/1_floorplan.odb: $(LAYOUT)/1_floorplan.stamp
	@$(layout_env) FLOW_NETLIST=$(SYNTH_NETLIST) $(call lay_out,flow/floorplan.tcl,$(LAYOUT)/1_floorplan.log)

$(LAYOUT)/2_scan_swap.stamp: $(LAYOUT)/1_floorplan.odb FORCE
	$(call stamp,$(FLOW_SCRIPTS) flow/scan_swap.tcl $(LAYOUT)/1_floorplan.odb)
$(LAYOUT)/2_scan_swap.odb: $(LAYOUT)/2_scan_swap.stamp
	@$(layout_env) FLOW_INPUT_DB=$(LAYOUT)/1_floorplan.odb $(call lay_out,flow/scan_swap.tcl,$(LAYOUT)/2_scan_swap.log)

$(LAYOUT)/3_grid.stamp: $(LAYOUT)/2_scan_swap.odb FORCE
	$(call stamp,$(FLOW_SCRIPTS) flow/grid.tcl $(LAYOUT)/2_scan_swap.odb)
$(LAYOUT)/3_grid.odb: $(LAYOUT)/3_grid.stamp
	@$(layout_env) FLOW_INPUT_DB=$(LAYOUT)/2_scan_swap.odb $(call lay_out,flow/grid.tcl,$(LAYOUT)/3_grid.log)

$(LAYOUT)/4_global_place.stamp: $(LAYOUT)/3_grid.odb FORCE
	$(call stamp,$(FLOW_SCRIPTS) flow/global_place.tcl $(LAYOUT)/3_grid.odb)
$(LAYOUT)/4_global_place.odb: $(LAYOUT)/4_global_place.stamp
	@$(layout_env) FLOW_INPUT_DB=$(LAYOUT)/3_grid.odb $(call lay_out,flow/global_place.tcl,$(LAYOUT)/4_global_place.log)

# Spare cells are placed after global placement, so that their flip-flops join the chains by location.
$(LAYOUT)/4_spare_cells.stamp: $(LAYOUT)/4_global_place.odb FORCE
	$(call stamp,$(FLOW_SCRIPTS) flow/spare_cells.tcl $(LAYOUT)/4_global_place.odb)
$(LAYOUT)/4_spare_cells.odb: $(LAYOUT)/4_spare_cells.stamp
	@$(layout_env) FLOW_INPUT_DB=$(LAYOUT)/4_global_place.odb $(call lay_out,flow/spare_cells.tcl,$(LAYOUT)/4_spare_cells.log)

$(LAYOUT)/5_scan_stitch.stamp: $(LAYOUT)/4_spare_cells.odb FORCE
	$(call stamp,$(FLOW_SCRIPTS) flow/scan_stitch.tcl $(LAYOUT)/4_spare_cells.odb)
$(LAYOUT)/5_scan_stitch.odb: $(LAYOUT)/5_scan_stitch.stamp
	@$(layout_env) FLOW_INPUT_DB=$(LAYOUT)/4_spare_cells.odb $(call lay_out,flow/scan_stitch.tcl,$(LAYOUT)/5_scan_stitch.log)

$(LAYOUT)/6_detail_place.stamp: $(LAYOUT)/5_scan_stitch.odb FORCE
	$(call stamp,$(FLOW_SCRIPTS) flow/detail_place.tcl $(LAYOUT)/5_scan_stitch.odb)
$(LAYOUT)/6_detail_place.odb: $(LAYOUT)/6_detail_place.stamp
	@$(layout_env) FLOW_INPUT_DB=$(LAYOUT)/5_scan_stitch.odb $(call lay_out,flow/detail_place.tcl,$(LAYOUT)/6_detail_place.log)

$(LAYOUT)/7_clock_tree.stamp: $(LAYOUT)/6_detail_place.odb FORCE
	$(call stamp,$(FLOW_SCRIPTS) flow/clock_tree.tcl $(LAYOUT)/6_detail_place.odb)
$(LAYOUT)/7_clock_tree.odb: $(LAYOUT)/7_clock_tree.stamp
	@$(layout_env) FLOW_CORNERS="slow fast" FLOW_INPUT_DB=$(LAYOUT)/6_detail_place.odb \
	$(call lay_out,flow/clock_tree.tcl,$(LAYOUT)/7_clock_tree.log)

# The SDC is read again behind the tree, so that port budgets count from its mean arrival.
$(LAYOUT)/8_clock_repair.stamp: $(LAYOUT)/7_clock_tree.odb FORCE
	$(call stamp,$(FLOW_SCRIPTS) flow/clock_repair.tcl $(LAYOUT)/7_clock_tree.odb)
$(LAYOUT)/8_clock_repair.odb: $(LAYOUT)/8_clock_repair.stamp
	@$(layout_env) FLOW_CORNERS="slow fast" FLOW_CLOCK_TREE=1 FLOW_INPUT_DB=$(LAYOUT)/7_clock_tree.odb \
	$(call lay_out,flow/clock_repair.tcl,$(LAYOUT)/8_clock_repair.log)

$(LAYOUT)/9_route.stamp: $(LAYOUT)/8_clock_repair.odb FORCE
	$(call stamp,$(FLOW_SCRIPTS) flow/route.tcl $(LAYOUT)/8_clock_repair.odb)
$(LAYOUT)/9_route.odb: $(LAYOUT)/9_route.stamp
	@$(layout_env) FLOW_CORNERS="slow fast" FLOW_CLOCK_TREE=1 FLOW_INPUT_DB=$(LAYOUT)/8_clock_repair.odb \
	$(call lay_out,flow/route.tcl,$(LAYOUT)/9_route.log)

$(FINAL)/match_finder.stamp: $(LAYOUT)/9_route.odb FORCE
	$(call stamp,$(FLOW_SCRIPTS) flow/finish.tcl $(LAYOUT)/9_route.odb)
$(FINAL)/match_finder.def: $(FINAL)/match_finder.stamp
	@$(layout_env) FLOW_FINAL=$(FINAL) FLOW_CLOCK_TREE=1 FLOW_INPUT_DB=$(LAYOUT)/9_route.odb \
	$(call lay_out,flow/finish.tcl,$(LAYOUT)/10_finish.log)

$(FINAL)/match_finder.gds: $(FINAL)/match_finder.def flow/gds.py
	@klayout -zz -rd DEF=$(FINAL)/match_finder.def -rd GDS=$@ -r flow/gds.py

# Placed timing, with the sign-off constraints of function mode
$(REPORTS)/placed.stamp: $(LAYOUT)/6_detail_place.odb FORCE
	$(call stamp,$(FLOW_SCRIPTS) flow/report_placed.tcl $(LAYOUT)/6_detail_place.odb)
$(REPORTS)/placed_timing.rpt: $(REPORTS)/placed.stamp
	@$(layout_env) FLOW_SDC=constraints/func.sdc FLOW_INPUT_DB=$(LAYOUT)/6_detail_place.odb \
	$(call lay_out,flow/report_placed.tcl,$(REPORTS)/placed.log)
	@head -3 $@

# Routed timing, with the sign-off constraints of function mode
$(REPORTS)/routed.stamp: $(FINAL)/match_finder.def FORCE
	$(call stamp,$(FLOW_SCRIPTS) flow/report_routed.tcl $(FINAL)/match_finder.def)
$(REPORTS)/routed_timing.rpt: $(REPORTS)/routed.stamp
	@$(layout_env) FLOW_SDC=constraints/func.sdc FLOW_CORNERS="slow fast" FLOW_CLOCK_TREE=1 \
	FLOW_INPUT_DB=$(FINAL)/match_finder.odb $(call lay_out,flow/report_routed.tcl,$(REPORTS)/routed.log)
	@cat $@

# Power of the placed layout on the workload's and idle runs, with estimated wires and ideal clocks
.PHONY: power-placed

power-placed: $(REPORTS)/placed_timing.rpt
	@ln -sfn $(abspath $(LAYOUT))/6_detail_place.odb $(REPORTS)/placed/match_finder.odb
	@$(MAKE) --no-print-directory check-power CHECK_FINAL=$(REPORTS)/placed CHECKS=$(REPORTS)/placed_checks \
	  CHECK_PARASITICS=placement

# Switching power of signal wires on the workload, by net, group and length
# The report reuses the workload's dump of the power check, so that check runs first on the same layout.
.PHONY: wire-report wire-report-placed

wire-report:
	@test -f $(POWER)/workload.vcd || { echo "wire-report: no $(POWER)/workload.vcd, run the power check first"; exit 1; }
	@mkdir -p $(CHECKS)/wires
	@CHECK_DB=$(CHECK_FINAL)/match_finder.odb CHECK_SDC=constraints/func.sdc CHECK_PARASITICS=$(CHECK_PARASITICS) \
	CHECK_WORKLOAD_VCD=$(POWER)/workload.vcd CHECK_OUTPUT=$(CHECKS)/wires \
	timeout $(CHECK_TIMEOUT) $(call measure_layout,scripts/wire_report.tcl,$(CHECKS)/wires/wire_report.log)

wire-report-placed: $(REPORTS)/placed_timing.rpt
	@ln -sfn $(abspath $(LAYOUT))/6_detail_place.odb $(REPORTS)/placed/match_finder.odb
	@$(MAKE) --no-print-directory wire-report CHECK_FINAL=$(REPORTS)/placed CHECKS=$(REPORTS)/placed_checks \
	  CHECK_PARASITICS=placement

floorplan: $(LAYOUT)/1_floorplan.odb
place: $(REPORTS)/placed_timing.rpt
clock: $(LAYOUT)/8_clock_repair.odb
route: $(FINAL)/match_finder.gds $(REPORTS)/routed_timing.rpt
flow: place route

# Checks
early: $(LAYOUT)/6_detail_place.odb
	signoff run signoff/match_finder.toml --early $(LAYOUT)/6_detail_place.def

bench:
	signoff run signoff/match_finder.toml --only lock,design,bench

ci-bench:
	signoff run signoff/match_finder.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_bench

model:
	$(MAKE) -f model/model.mk

check-floorplan: $(LAYOUT)/6_detail_place.odb
	@CHECK_DEF=$(LAYOUT)/6_detail_place.def CHECK_SETTINGS=$(CHECK_SETTINGS) \
	openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl 2>&1 | sed -n -u '/^check_floorplan:\|ERROR\|^Error/p'

# Failing case of the floorplan check
# The bad settings ask for wider gaps and channels and another chain plan than the layout has. The target
# passes only if the check fails on those points, and not on a read error.
BAD_SETTINGS := tests/cases/floorplan_bad_settings.tcl

check-floorplan-bad: $(LAYOUT)/6_detail_place.odb
	@mkdir -p $(REPORTS)
	@status=0; CHECK_DEF=$(LAYOUT)/6_detail_place.def CHECK_SETTINGS=$(BAD_SETTINGS) \
	openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl > $(REPORTS)/floorplan_bad.log 2>&1 || status=$$?; \
	grep '^check_floorplan: FAIL' $(REPORTS)/floorplan_bad.log; \
	if [ $$status -ne 1 ]; then echo "check-floorplan-bad: FAIL the check ended with exit $$status, not 1"; exit 1; fi; \
	for name in macro_gap channel_width chain_plan; do \
	  grep -q "^check_floorplan: FAIL $$name " $(REPORTS)/floorplan_bad.log || { echo "check-floorplan-bad: FAIL $$name was not caught"; exit 1; }; \
	done; \
	echo "check-floorplan-bad: the check failed on $(BAD_SETTINGS), as it should"

# Routed layout against the flow's own final report and the open rows
check-routed: $(REPORTS)/routed_timing.rpt
	@CHECK_REPORT=$(REPORTS)/routed_timing.rpt CHECK_PENDING=signoff/pending tclsh flow/check_routed.tcl

equivalence: $(FINAL)/match_finder.def
	@$(call prove_equal,$(FLOW)/equivalence,$(FLOW)/synth,$(FINAL)/match_finder.v)

# Release 1.1 against release 1.0, both synthesized from git
# Not part of ci: the held job alone can take 40 minutes.
RELEASE_1_0 := 994bd3b
RELEASE_1_1 := e29210a

equivalence-releases:
	@$(call prove_releases_equal,$(BUILD)/equivalence_releases,$(RELEASE_1_0),$(RELEASE_1_1))

picture: $(LAYOUT)/6_detail_place.odb
	@mkdir -p $(dir $(PICTURE))
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT)/6_detail_place.def PICTURE=$(PICTURE) \
	openroad -gui -no_splash -threads $(THREADS) flow/picture.tcl 2>&1 | sed -n -u '/^picture:\|ERROR\|^Error/p'

# Hand-off views
# GDS, abstract LEF, netlist and the function-mode SDC as timed, with a timing model and parasitics for each corner.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast

# Views of one revision: $(call write_views,FINAL,OUTPUT)
define write_views
	@mkdir -p $(2)
	@for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_OUTPUT=$(2) VIEW_DB=$(1)/match_finder.odb \
	  $(call measure_layout,flow/views.tcl,$(2)/views_$$corner.log) || exit 1; \
	  grep -q "^views: wrote match_finder_$$corner.lib" $(2)/views_$$corner.log || { echo "views: no $$corner model"; exit 1; }; \
	done
	@cp $(1)/match_finder.gds $(2)/match_finder.gds
	@ls $(2)
endef

# Timing model against the block's own timing at each corner: $(call compare_views,OUTPUT)
define compare_views
	@test -f $(1)/match_finder.v || { echo "compare_views: no views in $(1), make them first"; exit 1; }
	@python3 scripts/compare_views.py $(1) $(THREADS)
endef

.PHONY: views-compare

views: $(FINAL)/match_finder.gds
	$(call write_views,$(FINAL),$(VIEWS))

views-compare:
	$(call compare_views,$(VIEWS))

# Full sign-off of the base, of the revision with ECO 1 and ECO 2, and of the revision with all three
# The sign-offs and the own checks of every revision run side by side, each into a log of its own, because most
# of a sign-off's time goes to DRC rule sets that run on one thread each. The third sign-off waits for the base's,
# because three at once took more than the machine's 47 GB and the out-of-memory killer stopped one. The target
# fails if any of them fails. SIGNOFF_ARGS=--release runs the sign-offs with the release bars.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 6
CHECK_THREADS ?= 4

signoff: route eco
	@mkdir -p $(BUILD)/signoff
	@signoff run signoff/match_finder.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) > $(BUILD)/signoff/match_finder.log 2>&1 & base=$$!; \
	signoff run signoff/match_finder_eco2.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) > $(BUILD)/signoff/match_finder_eco2.log 2>&1 & eco=$$!; \
	{ while kill -0 $$base 2>/dev/null; do sleep 20; done; \
	  signoff run signoff/match_finder_eco3.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) > $(BUILD)/signoff/match_finder_eco3.log 2>&1; } & eco3=$$!; \
	{ result=0; $(MAKE) --no-print-directory checks THREADS=$(CHECK_THREADS) || result=1; \
	  for revision in eco2 eco3; do \
	    $(MAKE) --no-print-directory checks THREADS=$(CHECK_THREADS) CHECK_FINAL=$(BUILD)/$$revision/final \
	      DESIGN=$(BUILD)/$$revision/design.json CHECKS=$(BUILD)/checks_$$revision || result=1; \
	  done; \
	  $(MAKE) --no-print-directory mask-layers || result=1; exit $$result; } > $(BUILD)/signoff/checks.log 2>&1 & checks=$$!; \
	status=0; \
	wait $$base || status=1; wait $$eco || status=1; wait $$eco3 || status=1; wait $$checks || status=1; \
	cat $(BUILD)/signoff/match_finder.log $(BUILD)/signoff/match_finder_eco2.log $(BUILD)/signoff/match_finder_eco3.log \
	  $(BUILD)/signoff/checks.log; \
	exit $$status

# Release
# The three revisions signed off with the release bars and followed by the own checks, then the views of each.
.PHONY: release

release:
	@status=0; $(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--release || status=1; \
	$(MAKE) --no-print-directory views views-eco2 views-eco3 || status=1; \
	exit $$status

# Continuous integration
# Every step runs whatever the ones before gave, and the target fails if any of them failed.
CI_STEPS := ci-bench check-gates route early check-floorplan check-floorplan-bad check-routed equivalence eco equivalence-eco1 \
	equivalence-eco2 equivalence-eco3 check-reset-domains check-reset-domains-eco3 check-reset-crossing check-reset-crossing-eco3

ci:
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else echo "ci: $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

clean-flow:
	rm -rf $(FLOW)/synth $(LAYOUT) $(REPORTS) $(FINAL) $(FLOW)/equivalence $(FLOW)/*.stamp

# ECO revisions
# Each revision patches a copy of the sources, synthesizes it and brings the routed layout before it to the new
# netlist: ECO 1 starts from the base and ECO 2 from ECO 1. The base's RTL, scripts and layout stay as they are.
ECO1 := $(BUILD)/eco1
ECO2 := $(BUILD)/eco2
ECO3 := $(BUILD)/eco3
ECO_SOURCES := design.json $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*.rst doc/*.rst)
ECO_SCRIPTS := $(FLOW_SCRIPTS) flow/eco_change.tcl flow/eco_spares.tcl constraints/eco_patch.sdc

.PHONY: eco eco1 eco2 eco3 signoff-eco1 signoff-eco2 signoff-eco3 equivalence-eco1 equivalence-eco2 equivalence-eco3

# Patched sources and their design description
$(ECO1)/source.stamp: FORCE
	$(call stamp,scripts/eco_sources.py eco/eco1_arbitration.patch $(ECO_SOURCES))
$(ECO1)/design.json: $(ECO1)/source.stamp
	@python3 scripts/eco_sources.py . eco/eco1_arbitration.patch $(ECO1)

$(ECO2)/source.stamp: $(ECO1)/design.json FORCE
	$(call stamp,scripts/eco_sources.py eco/eco2_min_length.patch $(ECO1)/source.stamp)
$(ECO2)/design.json: $(ECO2)/source.stamp
	@python3 scripts/eco_sources.py $(ECO1)/source eco/eco2_min_length.patch $(ECO2)

$(ECO3)/source.stamp: $(ECO2)/design.json FORCE
	$(call stamp,scripts/eco_sources.py eco/eco3_forced_slot_irq.patch $(ECO2)/source.stamp)
$(ECO3)/design.json: $(ECO3)/source.stamp
	@python3 scripts/eco_sources.py $(ECO2)/source eco/eco3_forced_slot_irq.patch $(ECO3)

# Synthesis of the patched copy: $(call eco_synth,REVISION,SYNTHESIS_BEFORE)
eco_key = $(shell python3 -c 'import json; d = json.load(open("$(1)/design.json")); v = d.get("$(2)") or ""; print(" ".join(v) if isinstance(v, list) else v)')
define eco_synth
	@mkdir -p $(1)/synth
	@echo "synth: $(call eco_key,$(1),top) from $(1)/design.json"
	@SYNTH_TOP="$(call eco_key,$(1),top)" SYNTH_FILES="$(call eco_key,$(1),files)" SYNTH_INCLUDES="$(call eco_key,$(1),inc)" \
	SYNTH_SDC=constraints/flow.sdc SYNTH_OUTPUT=$(1)/synth/ SYNTH_THREADS=$(THREADS) SYNTH_LIKE=$(2)/choices.txt \
	$(call synthesize,$(1)/synth/synth.log) || { tail -20 $(1)/synth/synth.log; exit 1; }
	@grep -E "^synth:|^cells|^area|^worst" $(1)/synth/synth.log
endef
# Synthesis of a revision redoes only when its patched RTL changes, not its bench or documents.
SYNTH_INPUTS := tools/synth.tcl constraints/flow.sdc constraints/func.sdc

$(ECO1)/synth.stamp: $(ECO1)/design.json $(SYNTH_NETLIST) FORCE
	$(call stamp,$(call eco_key,$(ECO1),files) $(SYNTH_INPUTS) $(FLOW)/synth/choices.txt)
$(ECO1)/synth/match_finder.v: $(ECO1)/synth.stamp
	$(call eco_synth,$(ECO1),$(FLOW)/synth)

$(ECO2)/synth.stamp: $(ECO2)/design.json $(ECO1)/synth/match_finder.v FORCE
	$(call stamp,$(call eco_key,$(ECO2),files) $(SYNTH_INPUTS) $(ECO1)/synth/choices.txt)
$(ECO2)/synth/match_finder.v: $(ECO2)/synth.stamp
	$(call eco_synth,$(ECO2),$(ECO1)/synth)

$(ECO3)/synth.stamp: $(ECO3)/design.json $(ECO2)/synth/match_finder.v FORCE
	$(call stamp,$(call eco_key,$(ECO3),files) $(SYNTH_INPUTS) $(ECO2)/synth/choices.txt)
$(ECO3)/synth/match_finder.v: $(ECO3)/synth.stamp
	$(call eco_synth,$(ECO3),$(ECO2)/synth)

# Layout of a revision
# Each change is made by function in a scratch copy of the routed layout before it, and what it adds is mapped onto
# the spare cells' types and wired into free spares of the routed layout itself, so that only metal and via layers
# change. Each is made by edits at points found by name or function: ECO 1 at the search port's priority and the
# forced-slot threshold, which the base holds as cells of their own, ECO 2 at the match flag and ECO 3 at the
# interrupt registers. The layout tool's netlist step brought 134 to 229 cells for ECO 1 and ECO 2.
layout_env_of = FLOW_OUTPUT=$(1)/layout FLOW_REPORTS=$(1)/reports FLOW_SDC=constraints/flow.sdc FLOW_TOP=match_finder
eco_env_of = $(call layout_env_of,$(1)) FLOW_CORNERS="slow fast" FLOW_CLOCK_TREE=1 FLOW_FINAL=$(1)/final

# Spares wired into the layout before: $(call eco_on_spares,REVISION,START)
define eco_on_spares
	@$(call map_to_spares,$(1)/layout/patch)
	@$(call eco_env_of,$(1)) FLOW_ECO_NAME=$(notdir $(1)) FLOW_INPUT_DB=$(2) FLOW_ECO_PATCH=$(1)/layout/patch \
	FLOW_ECO_MAPPED=$(1)/layout/patch_mapped.v $(call lay_out,flow/eco_spares.tcl,$(1)/layout/4_spares.log)
endef

# Final views and routed timing: $(call eco_finish,REVISION)
define eco_finish
	@cat $(1)/reports/eco_cells.rpt
	@klayout -zz -rd DEF=$(1)/final/match_finder.def -rd GDS=$(1)/final/match_finder.gds -r flow/gds.py
	@$(call layout_env_of,$(1)) FLOW_SDC=constraints/func.sdc FLOW_CORNERS="slow fast" FLOW_CLOCK_TREE=1 \
	FLOW_INPUT_DB=$(1)/final/match_finder.odb $(call lay_out,flow/report_routed.tcl,$(1)/reports/routed.log)
	@cat $(1)/reports/routed_timing.rpt
endef

$(ECO1)/layout.stamp: $(ECO1)/synth/match_finder.v route FORCE
	$(call stamp,$(ECO_SCRIPTS) $(ECO_HOOKS) eco/eco1_arbitration.py eco/eco1_arbitration.tcl eco/eco2_min_length.py \
	flow/report_routed.tcl flow/gds.py $(ECO1)/synth/match_finder.v $(FINAL)/match_finder.odb)
$(ECO1)/final/match_finder.gds: $(ECO1)/layout.stamp
	@mkdir -p $(ECO1)/layout $(ECO1)/reports
	@python3 eco/eco1_arbitration.py $(FINAL)/match_finder.v $(ECO1)/synth/match_finder.v $(ECO1)/layout/sites.tcl
	@$(call layout_env_of,$(ECO1)) FLOW_INPUT_DB=$(FINAL)/match_finder.odb FLOW_ECO_EDITS=eco/eco1_arbitration.tcl \
	FLOW_ECO_FLAG=$(ECO1)/layout/sites.tcl FLOW_ECO_PATCH=$(ECO1)/layout/patch \
	$(call lay_out,flow/eco_change.tcl,$(ECO1)/layout/3_change.log)
	$(call eco_on_spares,$(ECO1),$(FINAL)/match_finder.odb)
	$(call eco_finish,$(ECO1))

$(ECO2)/layout.stamp: $(ECO2)/synth/match_finder.v eco1 FORCE
	$(call stamp,$(ECO_SCRIPTS) $(ECO_HOOKS) eco/eco2_min_length.py eco/eco2_min_length.tcl flow/report_routed.tcl flow/gds.py \
	$(ECO2)/synth/match_finder.v $(ECO1)/final/match_finder.odb)
$(ECO2)/final/match_finder.gds: $(ECO2)/layout.stamp
	@mkdir -p $(ECO2)/layout $(ECO2)/reports
	@python3 eco/eco2_min_length.py $(ECO1)/final/match_finder.v $(ECO2)/layout/match_flag.tcl
	@$(call layout_env_of,$(ECO2)) FLOW_INPUT_DB=$(ECO1)/final/match_finder.odb FLOW_ECO_EDITS=eco/eco2_min_length.tcl \
	FLOW_ECO_FLAG=$(ECO2)/layout/match_flag.tcl FLOW_ECO_PATCH=$(ECO2)/layout/patch \
	$(call lay_out,flow/eco_change.tcl,$(ECO2)/layout/3_change.log)
	$(call eco_on_spares,$(ECO2),$(ECO1)/final/match_finder.odb)
	$(call eco_finish,$(ECO2))

# ECO 3 is made by edits at the interrupt registers, and its new registers take spare flip-flops of their clocks.
$(ECO3)/layout.stamp: $(ECO3)/synth/match_finder.v eco2 FORCE
	$(call stamp,$(ECO_SCRIPTS) $(ECO_HOOKS) eco/eco3_forced_slot_irq.tcl flow/report_routed.tcl flow/gds.py \
	$(ECO3)/synth/match_finder.v $(ECO2)/final/match_finder.odb)
$(ECO3)/final/match_finder.gds: $(ECO3)/layout.stamp
	@mkdir -p $(ECO3)/layout $(ECO3)/reports
	@$(call layout_env_of,$(ECO3)) FLOW_INPUT_DB=$(ECO2)/final/match_finder.odb FLOW_ECO_EDITS=eco/eco3_forced_slot_irq.tcl \
	FLOW_ECO_PATCH=$(ECO3)/layout/patch $(call lay_out,flow/eco_change.tcl,$(ECO3)/layout/3_change.log)
	$(call eco_on_spares,$(ECO3),$(ECO2)/final/match_finder.odb)
	$(call eco_finish,$(ECO3))

eco1: $(ECO1)/final/match_finder.gds
eco2: $(ECO2)/final/match_finder.gds
eco3: $(ECO3)/final/match_finder.gds
eco: eco1 eco2 eco3

# Equivalence of each revision's final netlist with its patched RTL
equivalence-eco1: eco1
	@$(call prove_equal,$(ECO1)/equivalence,$(ECO1)/synth,$(ECO1)/final/match_finder.v)
equivalence-eco2: eco2
	@$(call prove_equal,$(ECO2)/equivalence,$(ECO2)/synth,$(ECO2)/final/match_finder.v)
equivalence-eco3: eco3
	@$(call prove_equal,$(ECO3)/equivalence,$(ECO3)/synth,$(ECO3)/final/match_finder.v,$(ECO3)/reports/eco_spares.rpt)

# Hand-off views of the revision with both ECOs
.PHONY: views-eco2 views-compare-eco2

views-eco2: $(ECO2)/final/match_finder.gds
	$(call write_views,$(ECO2)/final,$(ECO2)/views)

views-compare-eco2:
	$(call compare_views,$(ECO2)/views)

.PHONY: views-eco3 views-compare-eco3

views-eco3: $(ECO3)/final/match_finder.gds
	$(call write_views,$(ECO3)/final,$(ECO3)/views)

views-compare-eco3:
	$(call compare_views,$(ECO3)/views)

# Sign-off of each revision, the checks that follow an ECO
ECO_CHECKS ?= design,bench,equiv,rtl,frozen,placement,goals,slack,electrical,routing,power

signoff-eco1: eco1
	signoff run signoff/match_finder_eco1.toml --only $(ECO_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/eco1
signoff-eco2: eco2
	signoff run signoff/match_finder_eco2.toml --only $(ECO_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/eco2
signoff-eco3: eco3
	signoff run signoff/match_finder_eco3.toml --only $(ECO_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/eco3
