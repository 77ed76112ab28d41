# Tool commands of the flow

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr

# Synthesis: $(call synthesize,LOG), with SYNTH_* in the environment
synthesize = $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1

# Layout stage: $(call lay_out,SCRIPT,LOG), with FLOW_* in the environment
# The full log goes to LOG, and the flow's own progress lines and errors to the terminal.
lay_out = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $(2) $(1) 2>&1 | sed -n -u '/^flow:\|ERROR\|^Error/p'

# Versions of the tools, for the run records
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) -version

.PHONY: tool-versions
