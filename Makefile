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
.PHONY: equivalence picture views signoff ci clean-flow FORCE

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
	$(call stamp,$(FLOW_SCRIPTS) flow/floorplan.tcl $(SYNTH_NETLIST))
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

$(LAYOUT)/5_scan_stitch.stamp: $(LAYOUT)/4_global_place.odb FORCE
	$(call stamp,$(FLOW_SCRIPTS) flow/scan_stitch.tcl $(LAYOUT)/4_global_place.odb)
$(LAYOUT)/5_scan_stitch.odb: $(LAYOUT)/5_scan_stitch.stamp
	@$(layout_env) FLOW_INPUT_DB=$(LAYOUT)/4_global_place.odb $(call lay_out,flow/scan_stitch.tcl,$(LAYOUT)/5_scan_stitch.log)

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

picture: $(LAYOUT)/6_detail_place.odb
	@mkdir -p $(dir $(PICTURE))
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT)/6_detail_place.def PICTURE=$(PICTURE) \
	openroad -gui -no_splash -threads $(THREADS) flow/picture.tcl 2>&1 | sed -n -u '/^picture:\|ERROR\|^Error/p'

# Hand-off views
# GDS, abstract LEF, netlist and the function-mode SDC as timed, with a timing model and parasitics for each corner.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast

views: $(FINAL)/match_finder.gds
	@mkdir -p $(VIEWS)
	@for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_OUTPUT=$(VIEWS) VIEW_DB=$(FINAL)/match_finder.odb \
	  $(call measure_layout,flow/views.tcl,$(VIEWS)/views_$$corner.log) || exit 1; \
	  grep -q "^views: wrote match_finder_$$corner.lib" $(VIEWS)/views_$$corner.log || { echo "views: no $$corner model"; exit 1; }; \
	done
	@cp $(FINAL)/match_finder.gds $(VIEWS)/match_finder.gds
	@ls $(VIEWS)

# Full sign-off of the routed layout, which takes most of an hour, then the own checks
# Both run whatever the other gives, and the target fails if either fails.
signoff: route
	@status=0; signoff run signoff/match_finder.toml || status=1; \
	$(MAKE) --no-print-directory checks || status=1; exit $$status

# Continuous integration
# Every step runs whatever the ones before gave, and the target fails if any of them failed.
CI_STEPS := ci-bench route early check-floorplan check-floorplan-bad check-routed equivalence

ci:
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else echo "ci: $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

clean-flow:
	rm -rf $(FLOW)/synth $(LAYOUT) $(REPORTS) $(FINAL) $(FLOW)/equivalence $(FLOW)/*.stamp
