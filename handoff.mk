# Views of a finished layout for chip integration, written to $(BUILD)/views
# B0 names its own build folder, and its ECO log (ECO_LOG) fills the spare map's B0 column.

BUILD ?= build/flow
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ECO_LOG ?=

VIEWS := $(BUILD)/views
VIEW_CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

VIEW_FILES := $(addprefix $(VIEWS)/scrub_engine,.gds .lef .v _ss.lib _ff.lib _ss.spef _ff.spef _func.sdc _shift.sdc)

.PHONY: views spare-map

views: $(VIEW_FILES) spare-map
	python3 scripts/check_views.py $(VIEWS)

$(VIEWS)/scrub_engine.gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/scrub_engine.v: $(BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

# Liberty and SPEF, one session a corner so that no delay of the other corner reaches a model
$(VIEWS)/scrub_engine_%.lib $(VIEWS)/scrub_engine_%.spef: $(BUILD)/final.odb scripts/write_views.tcl flow/kit.tcl \
  $(VIEW_CONSTRAINTS)
	@mkdir -p $(@D)
	VIEWS_DB=$(BUILD)/final.odb VIEWS_DIR=$(VIEWS) VIEWS_CORNER=$$(echo $* | tr a-z A-Z) \
	  $(layout_run) -log $(BUILD)/views_$*.log scripts/write_views.tcl > /dev/null \
	  || { tail -20 $(BUILD)/views_$*.log; exit 1; }
	@grep -h "^views:" $(BUILD)/views_$*.log

# Abstract and the constraints of each mode
$(VIEWS)/scrub_engine.lef $(VIEWS)/scrub_engine_func.sdc $(VIEWS)/scrub_engine_shift.sdc &: $(BUILD)/final.odb \
  scripts/write_abstract.tcl flow/kit.tcl $(VIEW_CONSTRAINTS)
	@mkdir -p $(@D)
	VIEWS_DB=$(BUILD)/final.odb VIEWS_DIR=$(VIEWS) \
	  $(layout_run) -log $(BUILD)/views_abstract.log scripts/write_abstract.tcl > /dev/null \
	  || { tail -20 $(BUILD)/views_abstract.log; exit 1; }

# Spare-cell map, with the B0 column from the ECO log where one is named
# It takes a second, so it is written afresh each time rather than tracked against a log named later.
spare-map: $(BUILD)/spare_cells.csv $(BUILD)/final.v $(BUILD)/final.def
	@mkdir -p $(VIEWS)
	python3 scripts/spare_map.py --cells $(BUILD)/spare_cells.csv --netlist $(BUILD)/final.v \
	  --def $(BUILD)/final.def --lef $(CELL_LEFS) $(if $(ECO_LOG),--eco-log $(ECO_LOG)) --out $(VIEWS)
