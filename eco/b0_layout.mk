# B0 layout: the metal-only ECO on the A0 routed database, in a folder of its own

# Keep the including Makefile's default goal, wherever this file is included
b0_layout_default_goal := $(.DEFAULT_GOAL)

B0_BUILD ?= build/b0
A0_DB ?= $(BUILD)/final.odb
$(if $(filter $(abspath $(BUILD)),$(abspath $(B0_BUILD))),$(error B0_BUILD must not be the A0 folder $(BUILD)))

.PHONY: b0-layout

b0-layout: $(B0_BUILD)/final.odb $(B0_BUILD)/final.gds $(B0_BUILD)/final.spef $(B0_BUILD)/scan_chains.csv

$(B0_BUILD)/final.hash: $(A0_DB) FORCE
	$(call hash_inputs,$< $(LAYOUT_COMMON) flow/eco_b0.tcl flow/spares.tcl,ROUTE_THREADS=$(ROUTE_THREADS) $(layout_version))

# Database, DEF, netlist, SPEF at the slow corner and the spare map, with the ECO's log beside them
$(B0_BUILD)/final.odb: $(B0_BUILD)/final.hash
	BUILD=$(B0_BUILD) ECO_INPUT=$(A0_DB) $(layout_run) -log $(B0_BUILD)/eco_b0.log flow/eco_b0.tcl > /dev/null \
	  || { tail -30 $(B0_BUILD)/eco_b0.log; exit 1; }
	@grep -h -E "^eco: (change|.*violations|.*rerouted)|^eco: +[0-9]+ gates" $(B0_BUILD)/eco_b0.log

$(B0_BUILD)/final.def $(B0_BUILD)/final.v $(B0_BUILD)/final.spef $(B0_BUILD)/spare_cells.csv: $(B0_BUILD)/final.odb

# The chains are A0's: the ECO takes a spare flop's data input and leaves its scan connections
$(B0_BUILD)/scan_chains.csv: $(B0_BUILD)/final.odb
	cp $(dir $(A0_DB))scan_chains.csv $@

# GDS by the A0 step, from the B0 DEF
$(B0_BUILD)/final.gds: $(B0_BUILD)/final.odb flow/stream_gds.py
	klayout -zz -rd def_file=$(B0_BUILD)/final.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) -rd top=scrub_engine \
	  -r flow/stream_gds.py > $(B0_BUILD)/final_gds.log 2>&1 || { tail -20 $(B0_BUILD)/final_gds.log; exit 1; }
	@grep -h "stream_gds:" $(B0_BUILD)/final_gds.log

# B0 synthesis from the patched copy, the netlist that the B0 sign-off compares the layout with
.PHONY: synth-b0 equiv-b0 compare-base-layers signoff-b0

synth-b0: $(B0_BUILD)/synth/scrub_engine.v

$(B0_BUILD)/synth.hash: $(B0_RTL)/.applied FORCE
	$(call hash_inputs,$(B0_RTL_FILES) tools/synth.tcl flow/kit.tcl $(SDC_FILES),LANES=$(LANES) $(synth_version))

$(B0_BUILD)/synth/scrub_engine.v: $(B0_BUILD)/synth.hash
	@mkdir -p $(B0_BUILD)/synth
	RTL_FILES="$(B0_RTL_FILES)" SYNTH_DEFINES=SCRUB_B0 SYNTH_OUT=$(B0_BUILD)/synth $(synth_run) \
	  > $(B0_BUILD)/synth/synth.log 2>&1 || { tail -20 $(B0_BUILD)/synth/synth.log; exit 1; }

# Equivalence of the B0 layout's netlist with the B0 RTL, through the B0 synthesis
equiv-b0: $(B0_BUILD)/synth/scrub_engine.v $(B0_BUILD)/final.v
	EQUIV_RTL=$(B0_RTL) EQUIV_DEFINES=SCRUB_B0 THREADS=$(THREADS) \
	  $(equiv_run) $(B0_BUILD)/synth/scrub_engine.v $(B0_BUILD)/final.v build/equiv_b0

# Requirements, exit criterion 3: the two revisions' GDS are equal on every layer below M1
compare-base-layers: $(BUILD)/final.gds $(B0_BUILD)/final.gds
	$${PYTHON_EXE:-python3} scripts/compare_base_layers.py $(BUILD)/final.gds $(B0_BUILD)/final.gds

# The sign-off command's function checks and planted faults on the B0 copy, as for A0
.PHONY: signoff-function-b0 signoff-faults-b0
signoff-function-b0: $(B0_RTL)/.applied
	signoff run signoff/scrub_engine_b0.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_b0

signoff-faults-b0: $(B0_RTL)/.applied
	signoff run signoff/scrub_engine_b0.toml --only faults -j $(THREADS) --out build/signoff/faults_b0

# Whole sign-off of B0 and the own checks of its layout
signoff-b0: b0-layout synth-b0
	REVISION=b0 bash scripts/signoff.sh

.DEFAULT_GOAL := $(b0_layout_default_goal)
