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

# Equivalence of a netlist with the RTL
EQUIV_TOOL := eqcheck
equiv_run = tools/equiv.sh
TOOL_COMMANDS += $(EQUIV_TOOL)

# Four-state simulation
SIM_TOOL := poppy
four_state_run = tools/four_state.sh
TOOL_COMMANDS += $(SIM_TOOL)

# Scan shift simulation of the final netlist
scan_shift_run = tools/scan_shift.sh

# Workload simulation of the final netlist, with the activity of the full-load and idle windows
idle_power_run = tools/idle_power.sh
