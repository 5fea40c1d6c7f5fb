# Scrub engine build: synthesis, floorplan, placement, clock tree, routing and the final views

BUILD ?= build/flow
THREADS ?= 6
ROUTE_THREADS ?= 6
ECO ?= 1
LANES ?=
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

export BUILD THREADS ROUTE_THREADS LANES PLATFORM_DIR

include tools/tools.mk

.PHONY: synth floorplan place cts route eco finish flow layout pictures tool-commands FORCE
.DELETE_ON_ERROR:
.PRECIOUS: $(BUILD)/%_timing.hash

synth: $(BUILD)/synth/scrub_engine.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.odb $(BUILD)/placed_timing.rpt
cts: $(BUILD)/cts.odb $(BUILD)/cts_timing.rpt
route: $(BUILD)/route.odb $(BUILD)/global_route_timing.rpt $(BUILD)/route_timing.rpt
eco: $(BUILD)/eco.odb $(BUILD)/eco_timing.rpt
finish: $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/final.png
flow: synth floorplan place
layout: flow cts route $(if $(filter 1,$(ECO)),eco) finish
pictures: $(BUILD)/floorplan.png $(BUILD)/placed.png $(BUILD)/final.png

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

# The final layout that the own checks read (B0 names its folder) and where their simulations write
CHECK_LAYOUT ?= $(BUILD)
CHECK_OUT ?= build

# Checks of the placed design against the floorplan and scan targets, the Vt share and utilization
check_env = DESIGN_DB=$(BUILD)/placed.odb FLOORPLAN_DB=$(BUILD)/floorplan.odb
.PHONY: check-floorplan check-vt check-utilization check-routed equiv four-state four-state-final hold-classes \
  scan-shift idle-power \
  check-skew check-clock-slew check-spares ci signoff-function signoff-early \
  signoff-faults signoff

check-floorplan: $(BUILD)/placed.odb
	$(check_env) $(layout_run) -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl

VT_DB ?= $(BUILD)/placed.odb
check-vt: $(VT_DB)
	DESIGN_DB=$(VT_DB) $(layout_run) -log $(BUILD)/check_vt.log scripts/vt_share.tcl

check-utilization: $(BUILD)/floorplan.odb
	DESIGN_DB=$(BUILD)/floorplan.odb $(layout_run) -log $(BUILD)/check_utilization.log scripts/utilization.tcl

# Equivalence of the flow's last netlist with the RTL, scan held in functional mode
EQUIV_NETLIST ?= $(BUILD)/final.v
equiv: $(EQUIV_NETLIST)
	THREADS=$(THREADS) $(equiv_run) $(BUILD)/synth/scrub_engine.v $(EQUIV_NETLIST) build/equiv

# Sign-off command: function checks and the early checks of the placed design
signoff-function:
	signoff run signoff/scrub_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff-early: $(BUILD)/placed.odb
	signoff run signoff/scrub_engine.toml --early $(BUILD)/placed.def --out build/signoff/early

# Planted faults, each of which a check or a test must catch
signoff-faults:
	signoff run signoff/scrub_engine.toml --only faults -j $(THREADS) --out build/signoff/faults

# The routed layout: unrouted nets, supplies, macros, and router violations or negative slack that
# signoff/pending does not list
ROUTED := $(BUILD)/$(if $(filter 1,$(ECO)),eco,route)
check-routed: $(ROUTED).odb $(ROUTED)_timing.rpt
	DESIGN_DB=$(ROUTED).odb TIMING_REPORT=$(ROUTED)_timing.rpt ROUTE_LOG=$(ROUTED).log \
	  PENDING=signoff/pending $(layout_run) -log $(BUILD)/check_routed.log scripts/check_routed.tcl

# The test command of continuous integration
ci:
	bash scripts/ci.sh

# Clock tree, routing and the optional ECO, timed at both corners
LAYOUT_CORNERS := $(LAYOUT_COMMON) flow/corners.tcl

$(BUILD)/cts.hash: $(BUILD)/placed.odb FORCE
	$(call hash_inputs,$< $(LAYOUT_CORNERS) flow/cts.tcl,$(layout_version))

$(BUILD)/cts.odb: $(BUILD)/cts.hash
	$(call layout_stage,cts)

$(BUILD)/route.hash: $(BUILD)/cts.odb FORCE
	$(call hash_inputs,$< $(LAYOUT_CORNERS) flow/route.tcl,ROUTE_THREADS=$(ROUTE_THREADS) $(layout_version))

$(BUILD)/global_route.odb: $(BUILD)/route.odb

$(BUILD)/route.odb: $(BUILD)/route.hash
	$(call layout_stage,route)
	@grep -h "^route:" $(BUILD)/route.log

$(BUILD)/eco.hash: $(BUILD)/route.odb FORCE
	$(call hash_inputs,$< $(LAYOUT_CORNERS) flow/eco.tcl,ROUTE_THREADS=$(ROUTE_THREADS) $(layout_version))

$(BUILD)/eco.odb: $(BUILD)/eco.hash
	$(call layout_stage,eco)
	@grep -h "^eco:\|^route:" $(BUILD)/eco.log

# Timing after each stage: wires estimated on the placement and the global routes, extracted once routed
wires_cts := placement
wires_global_route := global_routing
wires_route := extracted
wires_eco := extracted

$(BUILD)/%_timing.hash: $(BUILD)/%.odb FORCE
	$(call hash_inputs,$< $(LAYOUT_CORNERS) flow/report_stage.tcl,$(wires_$*) $(layout_version))

$(BUILD)/%_timing.rpt: $(BUILD)/%_timing.hash
	REPORT_DB=$(BUILD)/$*.odb REPORT_FILE=$@ REPORT_WIRES=$(wires_$*) \
	  $(layout_run) -log $(BUILD)/$*_report.log flow/report_stage.tcl > /dev/null \
	  || { tail -30 $(BUILD)/$*_report.log; exit 1; }
	@sed -n "/^Hold and removal in shift/,/^Clock buffers/p" $@

# Fill, spare-cell map, DEF and netlist, from the ECO's database or, with ECO=0, the routed one
FINISH_INPUT := $(BUILD)/$(if $(filter 1,$(ECO)),eco,route).odb

$(BUILD)/final.hash: $(FINISH_INPUT) FORCE
	$(call hash_inputs,$< $(LAYOUT_COMMON) flow/finish.tcl flow/spares.tcl,$(layout_version))

$(BUILD)/final.odb: $(BUILD)/final.hash
	FINISH_INPUT=$(FINISH_INPUT) $(call layout_stage,finish)

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

# GDS by KLayout, the cells' layouts merged in; the arrays ship with abstracts only and stay empty cells
$(BUILD)/final.gds: $(BUILD)/final.odb flow/stream_gds.py
	klayout -zz -rd def_file=$(BUILD)/final.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) -rd top=scrub_engine \
	  -r flow/stream_gds.py > $(BUILD)/final_gds.log 2>&1 || { tail -20 $(BUILD)/final_gds.log; exit 1; }
	@grep -h "stream_gds:" $(BUILD)/final_gds.log

# Four-state simulation: no control output unknown after each reset, on the RTL and on the final netlist
four-state:
	$(four_state_run)

four-state-final: $(CHECK_LAYOUT)/final.v
	NETLIST=$(CHECK_LAYOUT)/final.v OUT=$(CHECK_OUT)/four_state_netlist $(four_state_run)

# Hold repair by endpoint class on the routed database, and the flow's hold slacks for the comparison
# with sign-off's
hold-classes: $(ROUTED).odb $(ROUTED)_timing.rpt
	DESIGN_DB=$(ROUTED).odb SPEF=$(ROUTED)_timing.spef HOLD_TABLE=$(ROUTED)_hold_cells.txt \
	  HOLD_DUMP=$(ROUTED)_hold.tsv $(layout_run) -log $(ROUTED)_hold.log scripts/hold_classes.tcl > /dev/null \
	  || { tail -20 $(ROUTED)_hold.log; exit 1; }
	@cat $(ROUTED)_hold_cells.txt

# Own checks of the routed design: core skew, clock-pin slew and spare cells
# Each prints its figures without the tool's notes, and a time-out fails it like any other fault.
own_check = timeout $(2) env DESIGN_DB=$(CHECK_LAYOUT)/final.odb $(layout_run) -log $(CHECK_LAYOUT)/$(1).log \
  scripts/$(1).tcl > /dev/null; status=$$?; \
  grep -v -E '^\[(WARNING|INFO) |^read |^generated-by' $(CHECK_LAYOUT)/$(1).log; exit $$status

check-skew: $(CHECK_LAYOUT)/final.odb
	@$(call own_check,check_skew,1800)

check-clock-slew: $(CHECK_LAYOUT)/final.odb
	@$(call own_check,check_clock_slew,1800)

check-spares: $(CHECK_LAYOUT)/final.odb
	@$(call own_check,check_spares,600)

# Standard-cell power of the workload's full-load and idle windows on the final layout
POWER_LAYOUT ?= $(CHECK_LAYOUT)
idle-power: $(POWER_LAYOUT)/final.odb $(POWER_LAYOUT)/final.v
	NETLIST=$(POWER_LAYOUT)/final.v OUT=$(CHECK_OUT)/idle_power $(idle_power_run)
	@rm -f $(CHECK_OUT)/idle_power/report_*.txt; status=0; for corner in SS FF; do \
	  POWER_CORNER=$$corner POWER_DB=$(POWER_LAYOUT)/final.odb POWER_OUT=$(CHECK_OUT)/idle_power \
	    $(layout_run) -log $(CHECK_OUT)/idle_power/power_$$corner.log scripts/idle_power.tcl > /dev/null \
	    || { tail -5 $(CHECK_OUT)/idle_power/power_$$corner.log; status=1; }; \
	  cat $(CHECK_OUT)/idle_power/report_$$corner.txt 2>/dev/null || status=1; echo; \
	done; exit $$status

# Scan shift simulation through every chain of the final netlist
scan-shift: $(CHECK_LAYOUT)/final.v
	THREADS=$(THREADS) $(scan_shift_run) $(CHECK_LAYOUT)/final.v $(CHECK_OUT)/scan_shift

# The README's layout picture, drawn from the final DEF at 0.3 um a pixel
doc/layout.png: $(BUILD)/final.def flow/picture.tcl
	PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.3 QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(BUILD)/doc_picture.log 2>&1
	@test -s $@

# The specification's placement picture: units in colour, the arrays, and each first-level clock gate named, from
# the clock tree stage's DEF
doc/placement.png: $(BUILD)/cts.odb flow/picture_units.tcl
	PICTURE_DEF=$(BUILD)/cts.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture_units.tcl > $(BUILD)/placement_picture.log 2>&1
	@test -s $@

# Whole sign-off of the routed design, and the project's own checks of it
signoff: finish
	bash scripts/signoff.sh

# B0 revision and the hand-off views
include eco/eco.mk
include eco/b0_layout.mk
include handoff.mk
