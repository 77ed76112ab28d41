# Layout measurement commands of the checks

LAYOUT_TOOL ?= laypnr

# Measurement on a routed layout: $(call measure_layout,SCRIPT,LOG), with CHECK_* in the environment
# The full log goes to LOG, and the script's own lines and errors to the terminal.
measure_layout = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $(1) 2>&1 \
	| tee $(2) | sed -n -u '/^$(basename $(notdir $(1))):\|ERROR\|^Error/p'
