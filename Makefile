# Bloedite-PKT build

include tools/tools.mk

SHELL = /bin/bash
BUILD = build/flow
RESULTS = $(BUILD)/results/ihp-sg13g2/bloedite_pkt/base
REPORTS = $(BUILD)/reports/ihp-sg13g2/bloedite_pkt/base
RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
N_LANES ?= 4

# Layout stages run in OpenROAD-flow-scripts; the netlist comes from the synth target
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BUILD) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place early check-layout eqcheck

synth: $(BUILD)/synth/netlist.v

$(BUILD)/synth/netlist.v: $(RTL) design.json constraints/*.sdc tools/synth.tcl
	$(SYNTHESIZE) $(BUILD)/synth $(N_LANES) $(RTL) 2>&1 | tee $(BUILD)/synth.log; exit $${PIPESTATUS[0]}
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc
	cp $(BUILD)/synth/netlist.v $(RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc

# Restart from the stage whose own scripts changed
FLOORPLAN_SCRIPTS = flow/config.mk flow/settings.tcl flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl \
  flow/macro_place.tcl flow/macro_check.tcl flow/rows.tcl flow/pdn.tcl flow/pdn_check.tcl
PLACE_SCRIPTS = flow/post_global_place.tcl flow/spares.tcl flow/scan_stitch.tcl

$(RESULTS)/floorplan.inputs: $(FLOORPLAN_SCRIPTS)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/2_* $(RESULTS)/3_*
	touch $@

$(RESULTS)/place.inputs: $(PLACE_SCRIPTS)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/3_3_* $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place*
	touch $@

floorplan: synth $(RESULTS)/floorplan.inputs
	$(FLOW) floorplan
	CHECK_DB=$(RESULTS)/2_floorplan.odb CHECK_SDC=constraints/flow.sdc $(LAYOUT_SCRIPT) flow/check_constraints.tcl
	STAGE_DB=$(RESULTS)/2_floorplan.odb STAGE_DEF=$(RESULTS)/2_floorplan.def $(LAYOUT_SCRIPT) flow/write_def.tcl

place: floorplan $(RESULTS)/place.inputs
	$(FLOW) place
	CHECK_DB=$(RESULTS)/3_place.odb CHECK_SDC=constraints/flow.sdc $(LAYOUT_SCRIPT) flow/check_constraints.tcl
	STAGE_DB=$(RESULTS)/3_3_place_gp.odb STAGE_DEF=$(RESULTS)/3_3_place_gp.def $(LAYOUT_SCRIPT) flow/write_def.tcl
	STAGE_DB=$(RESULTS)/3_place.odb STAGE_DEF=$(RESULTS)/3_place.def $(LAYOUT_SCRIPT) flow/write_def.tcl
	for mode in func shift; do \
	  STAGE_DB=$(RESULTS)/3_place.odb TIMING_SDC=constraints/$$mode.sdc TIMING_REPORT=$(REPORTS)/3_place_$$mode.rpt \
	    $(LAYOUT_SCRIPT) flow/report_timing.tcl || exit 1; \
	done

early:
	signoff run signoff/bloedite_pkt.toml --early $(RESULTS)/3_place.def

check-layout:
	python3 scripts/check_layout.py --def $(RESULTS)/3_place.def --start-def $(RESULTS)/2_floorplan.def --config flow/config.mk

eqcheck:
	$(EQUIVALENCE)

# Reference model self-test and the generated cases
model-test:
	python3 model/test_model.py
	python3 model/make_cases.py --check

# Testbench, mutants and lock by the sign-off command
function:
	signoff run signoff/bloedite_pkt.toml --only lock,design,bench,mutants --out build/signoff/function

.PHONY: model-test function ci
ci: model-test function place check-layout eqcheck early
