# Scrub engine build: synthesis, floorplan and placement

BUILD ?= build/flow
THREADS ?= 4
LANES ?=
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

export BUILD THREADS LANES PLATFORM_DIR

include tools/tools.mk

.PHONY: synth floorplan place flow pictures tool-commands FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth/scrub_engine.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.odb $(BUILD)/placed_timing.rpt
flow: synth floorplan place
pictures: $(BUILD)/floorplan.png $(BUILD)/placed.png

tool-commands:
	@echo $(TOOL_COMMANDS)

# Stage inputs by content
# A stage's hash file is rewritten only when the sums of its inputs, the settings or the tool's version
# change, so a stage is redone on new content and never on a new date alone.
define hash_inputs
	@mkdir -p $(@D)
	@{ for file in $(1); do sha256sum $$file 2>/dev/null || echo "missing $$file"; done; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(BUILD)/synth.hash: FORCE
	$(call hash_inputs,$(RTL_FILES) tools/synth.tcl flow/kit.tcl $(SDC_FILES),LANES=$(LANES) $(synth_version))

$(BUILD)/synth/scrub_engine.v: $(BUILD)/synth.hash
	@mkdir -p $(BUILD)/synth
	RTL_FILES="$(RTL_FILES)" SYNTH_OUT=$(BUILD)/synth $(synth_run) > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/synth/synth.log

# Layout stages
LAYOUT_COMMON := flow/kit.tcl flow/open.tcl tools/layout.tcl $(SDC_FILES)
layout_stage = $(layout_run) -log $(BUILD)/$(1).log flow/$(1).tcl > /dev/null || { tail -30 $(BUILD)/$(1).log; exit 1; }

$(BUILD)/floorplan.hash: $(BUILD)/synth/scrub_engine.v FORCE
	$(call hash_inputs,$< $(LAYOUT_COMMON) flow/floorplan.tcl flow/grid.tcl flow/scan_swap.tcl,$(layout_version))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	SYNTH_NETLIST=$(BUILD)/synth/scrub_engine.v $(call layout_stage,floorplan)

$(BUILD)/global_place.hash: $(BUILD)/floorplan.odb FORCE
	$(call hash_inputs,$< $(LAYOUT_COMMON) flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl,$(layout_version))

$(BUILD)/global_place.odb: $(BUILD)/global_place.hash
	$(call layout_stage,global_place)

$(BUILD)/placed.hash: $(BUILD)/global_place.odb FORCE
	$(call hash_inputs,$< $(LAYOUT_COMMON) flow/detail_place.tcl,$(layout_version))

$(BUILD)/placed.odb: $(BUILD)/placed.hash
	$(call layout_stage,detail_place)

# Slow-corner timing by unit, and utilization
$(BUILD)/placed_timing.hash: $(BUILD)/placed.odb FORCE
	$(call hash_inputs,$< $(LAYOUT_COMMON) flow/report_timing.tcl,$(layout_version))

$(BUILD)/placed_timing.rpt: $(BUILD)/placed_timing.hash
	REPORT_DB=$(BUILD)/placed.odb REPORT_FILE=$@ $(call layout_stage,report_timing)
	@sed -n "1,/^Cells/p" $@

# Pictures, from the DEF by the open tool's GUI
$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(BUILD)/$*_picture.log 2>&1
	@test -s $@
