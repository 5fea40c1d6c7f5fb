# Views of a finished layout for chip integration, written to $(BUILD)/views
# B0 names its layout folder (VIEW_LAYOUT), and its ECO log (ECO_LOG) fills the spare map's B0 column.

BUILD ?= build/flow
VIEW_LAYOUT ?= $(BUILD)
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ECO_LOG ?=

VIEWS := $(VIEW_LAYOUT)/views
VIEW_CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

VIEW_FILES := $(addprefix $(VIEWS)/scrub_engine,.gds .lef .v _ss.lib _ff.lib _ss.spef _ff.spef _func.sdc _shift.sdc)

.PHONY: views views-b0 spare-map

views: $(VIEW_FILES) spare-map
	python3 scripts/check_views.py $(VIEWS)

$(VIEWS)/scrub_engine.gds: $(VIEW_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/scrub_engine.v: $(VIEW_LAYOUT)/final.v
	@mkdir -p $(@D)
	cp $< $@

# Liberty and SPEF, one session a corner so that no delay of the other corner reaches a model
$(VIEWS)/scrub_engine_%.lib $(VIEWS)/scrub_engine_%.spef: $(VIEW_LAYOUT)/final.odb scripts/write_views.tcl flow/kit.tcl \
  $(VIEW_CONSTRAINTS)
	@mkdir -p $(@D)
	VIEWS_DB=$(VIEW_LAYOUT)/final.odb VIEWS_DIR=$(VIEWS) VIEWS_CORNER=$$(echo $* | tr a-z A-Z) \
	  $(layout_run) -log $(VIEW_LAYOUT)/views_$*.log scripts/write_views.tcl > /dev/null \
	  || { tail -20 $(VIEW_LAYOUT)/views_$*.log; exit 1; }
	@grep -h "^views:" $(VIEW_LAYOUT)/views_$*.log

# Abstract and the constraints of each mode
$(VIEWS)/scrub_engine.lef $(VIEWS)/scrub_engine_func.sdc $(VIEWS)/scrub_engine_shift.sdc &: $(VIEW_LAYOUT)/final.odb \
  scripts/write_abstract.tcl flow/kit.tcl $(VIEW_CONSTRAINTS)
	@mkdir -p $(@D)
	VIEWS_DB=$(VIEW_LAYOUT)/final.odb VIEWS_DIR=$(VIEWS) \
	  $(layout_run) -log $(VIEW_LAYOUT)/views_abstract.log scripts/write_abstract.tcl > /dev/null \
	  || { tail -20 $(VIEW_LAYOUT)/views_abstract.log; exit 1; }

# Spare-cell map, with the B0 column from the ECO log where one is named
# It takes a second, so it is written afresh each time rather than tracked against a log named later.
spare-map: $(VIEW_LAYOUT)/spare_cells.csv $(VIEW_LAYOUT)/final.v $(VIEW_LAYOUT)/final.def
	@mkdir -p $(VIEWS)
	python3 scripts/spare_map.py --cells $(VIEW_LAYOUT)/spare_cells.csv --netlist $(VIEW_LAYOUT)/final.v \
	  --def $(VIEW_LAYOUT)/final.def --lef $(CELL_LEFS) $(if $(ECO_LOG),--eco-log $(ECO_LOG)) --out $(VIEWS)

# The same views of the B0 layout, with the spare cells that its ECO took
views-b0:
	$(MAKE) views VIEW_LAYOUT=build/b0 ECO_LOG=build/b0/eco_b0.log
