# How each step's tool is called

# Synthesis
SYNTH_TOOL := gatesyn
synth_run = $(SYNTH_TOOL) tools/synth.tcl
synth_version := $(shell $(SYNTH_TOOL) --version 2>/dev/null)

# Floorplan, placement and the layout reports
LAYOUT_TOOL := laypnr
layout_run = LAYOUT_SETTINGS=tools/layout.tcl $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit
layout_version := $(shell $(LAYOUT_TOOL) --version 2>/dev/null)

TOOL_COMMANDS := $(SYNTH_TOOL) $(LAYOUT_TOOL)
