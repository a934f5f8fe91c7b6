# synthesis, layout and simulation tools of this checkout

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
PNR_VERSION   := $(shell laypnr -version 2>/dev/null | head -1)

SYNTH = gatesyn tools/synth.tcl
PNR   = laypnr -no_init -no_splash -threads $(THREADS) -exit

# the summary lines of a synthesis log
SYNTH_SUMMARY = grep -E "FLOW-040|^cells|^area|worst slack"

# a trial route of a placed level, which changes nothing
ROUTABILITY = $(PNR) tools/routability.tcl

# settings and options of the layout tool's own, beyond OpenROAD's
LAYOUT_SETUP = tools/layout_setup.tcl

# The tree builder spends skew on timing unless it is bounded.
CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW)

# each tool of this include must be on the path
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
		command -v $$tool >/dev/null 2>&1 || { echo "missing tool: $$tool"; exit 1; }; \
	done
