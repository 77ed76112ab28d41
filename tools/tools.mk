# Tool commands of the flow

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck

# Synthesis: $(call synthesize,LOG), with SYNTH_* in the environment
synthesize = $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1

# Layout stage: $(call lay_out,SCRIPT,LOG), with FLOW_* in the environment
# The full log goes to LOG, and the flow's own progress lines and errors to the terminal. Every stage sources
# the tool's own settings from the hooks, and routing adds the tool's own repair.
LAYOUT_HOOKS := tools/hooks/layout_settings.tcl tools/hooks/after_route.tcl
ECO_HOOKS := tools/hooks/eco_netlist.tcl tools/spare_map.sh
lay_out = FLOW_HOOKS=tools/hooks $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $(2) $(1) 2>&1 | sed -n -u '/^flow:\|ERROR\|^Error/p'

# Mapping of an ECO patch onto the spare cells' types: $(call map_to_spares,PATCH), for PATCH.v and PATCH.cells
map_to_spares = SPARE_MAP_SDC=constraints/eco_patch.sdc tools/spare_map.sh $(1).v $(1).cells $(1)_mapped.v

# Equivalence of the final netlist with the RTL: $(call prove_equal,FOLDER,SYNTH_FOLDER,NETLIST[,SPARE_REPORT])
# A change's spare report pairs each spare flip-flop that it used with the register's name in the RTL.
prove_equal = THREADS=$(THREADS) EQUIV_TOOL=$(EQUIV_TOOL) tools/equivalence.sh $(1) $(2) $(3) $(4)

# Equivalence of two releases from git: $(call prove_releases_equal,FOLDER,GOLDEN_COMMIT,CANDIDATE_COMMIT)
prove_releases_equal = THREADS=$(THREADS) SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) \
	tools/equivalence_releases.sh $(1) $(2) $(3)

# Versions of the tools, for the run records
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) -version
	@$(EQUIV_TOOL) --version

.PHONY: tool-versions
