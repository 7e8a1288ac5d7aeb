# Bloedite-PKT build

include tools/tools.mk

SHELL = /bin/bash
BUILD = build/flow
RESULTS = $(BUILD)/results/ihp-sg13g2/bloedite_pkt/base
REPORTS = $(BUILD)/reports/ihp-sg13g2/bloedite_pkt/base
RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
N_LANES ?= 4

# Layout stages run in OpenROAD-flow-scripts; the netlist comes from the synth target.
# The stock flow also redoes a step when one of the hooks below is newer than
# its result. The stage stamps decide that here by content, so the flow is
# told to take these files as old.
FLOW_HOOKS = flow/pins.tcl flow/macro_place.tcl flow/rows.tcl flow/pdn.tcl flow/pre_global_route.tcl
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BUILD) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc $(addprefix -o $(CURDIR)/,$(FLOW_HOOKS))

.PHONY: synth floorplan place cts route final gds early check-layout check-clock equivalence

synth: $(BUILD)/synth/netlist.v

# Stage stamps hold the sha256 sums of a stage's inputs. A stamp is rewritten
# only when a sum differs, and then clears the results that it governs, so a
# stage is redone exactly when the content of its inputs changes, whatever the
# files' dates. Arguments: input files, further text to hash, results to clear.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then \
	  rm -f $@.new; \
	else \
	  echo "stamp: inputs of $(notdir $@) changed"; \
	  rm -f $(3); \
	  mv $@.new $@; \
	fi
endef

.PHONY: FORCE
FORCE:

SYNTH_INPUTS = $(RTL) design.json $(wildcard constraints/*.sdc) tools/synth.tcl

$(BUILD)/synth.inputs: FORCE
	$(call stamp,$(SYNTH_INPUTS),N_LANES=$(N_LANES))

$(BUILD)/synth/netlist.v: $(BUILD)/synth.inputs
	mkdir -p $(BUILD)/synth
	$(SYNTHESIZE) $(BUILD)/synth $(N_LANES) $(RTL) 2>&1 | tee $(BUILD)/synth.log; exit $${PIPESTATUS[0]}
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc
	cp $(BUILD)/synth/netlist.v $(RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc

# Restart from the stage whose own scripts changed
FLOORPLAN_INPUTS = flow/config.mk flow/settings.tcl flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl \
  flow/tracks.tcl flow/macro_place.tcl flow/macro_check.tcl flow/rows.tcl flow/mouths.tcl flow/pdn.tcl \
  flow/pdn_check.tcl
PLACE_INPUTS = flow/post_global_place.tcl flow/spares.tcl flow/scan_stitch.tcl
CTS_INPUTS = flow/clock_trunk.tcl flow/post_cts.tcl flow/port_buffers.tcl
ROUTE_INPUTS = flow/pre_global_route.tcl flow/route_layers.tcl flow/sram_antennas.tcl

$(RESULTS)/floorplan.inputs: FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),,$(RESULTS)/2_* $(RESULTS)/3_*)

$(RESULTS)/place.inputs: FORCE
	$(call stamp,$(PLACE_INPUTS),,$(RESULTS)/3_3_* $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place*)

$(RESULTS)/cts.inputs: FORCE
	$(call stamp,$(CTS_INPUTS),,$(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*)

$(RESULTS)/route.inputs: FORCE
	$(call stamp,$(ROUTE_INPUTS),,$(RESULTS)/5_* $(RESULTS)/6_*)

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

cts: place $(RESULTS)/cts.inputs
	$(FLOW) cts
	STAGE_DB=$(RESULTS)/4_cts.odb STAGE_DEF=$(RESULTS)/4_cts.def $(LAYOUT_SCRIPT) flow/write_def.tcl
	for mode in func shift; do \
	  STAGE_DB=$(RESULTS)/4_cts.odb TIMING_SDC=constraints/$$mode.sdc TIMING_REPORT=$(REPORTS)/4_cts_$$mode.rpt \
	    $(LAYOUT_SCRIPT) flow/report_timing.tcl || exit 1; \
	done
	$(MAKE) --no-print-directory check-clock CLOCK_DB=$(RESULTS)/4_cts.odb CLOCK_REPORT=$(REPORTS)/4_clock.rpt

route: cts $(RESULTS)/route.inputs
	$(FLOW) route
	STAGE_DB=$(RESULTS)/5_route.odb STAGE_DEF=$(RESULTS)/5_route.def $(LAYOUT_SCRIPT) flow/write_def.tcl

final: route
	$(FLOW) finish
	$(MAKE) --no-print-directory check-clock CLOCK_DB=$(RESULTS)/6_final.odb CLOCK_REPORT=$(REPORTS)/6_clock.rpt
	$(MAKE) --no-print-directory check-layout LAYOUT_DEF=$(RESULTS)/6_final.def

gds: final

# Insertion delay and skew of core_clk, judged at the slow corner and printed
# at the fast corner too. Both corners run even when the slow one fails.
CLOCK_DB ?= $(RESULTS)/6_final.odb
CLOCK_REPORT ?= $(REPORTS)/6_clock.rpt
CLOCK_SLOW_LIBS = $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)
CLOCK_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
check-clock:
	@status=0; \
	for corner in slow fast; do \
	  libs="$(CLOCK_SLOW_LIBS)"; [ $$corner = fast ] && libs="$(CLOCK_FAST_LIBS)"; \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner CLOCK_LIBS="$$libs" CLOCK_REPORT=$(basename $(CLOCK_REPORT))_$$corner.rpt \
	    $(if $(CLOCK_SDC),CLOCK_SDC=$(CLOCK_SDC)) $(LAYOUT_SCRIPT) scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

# Scan shift through every chain (SCAN_BREAK=scan-data or scan-enable breaks one in a copy)
.PHONY: check-scan check-reset
SCAN_NETLIST ?= $(RESULTS)/6_final.v
check-scan:
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --simulator "$(SIMULATE)" \
	  --work build/scripts/scan$(if $(SCAN_BREAK),_$(SCAN_BREAK) --break $(SCAN_BREAK))

# Reset from X on the RTL and a netlist (RESET_FAULT=link-valid-reset plants a fault)
RESET_NETLIST ?= $(RESULTS)/6_final.v
check-reset:
	python3 scripts/reset_xcheck.py --rtl $(if $(RESET_DESIGN),--design $(RESET_DESIGN)) --simulator "$(SIMULATE)" \
	  --work build/scripts/reset_rtl$(if $(RESET_DESIGN),_$(basename $(subst /,_,$(RESET_DESIGN))))
	python3 scripts/reset_xcheck.py --netlist $(RESET_NETLIST) --simulator "$(SIMULATE)" \
	  --work build/scripts/reset$(if $(RESET_FAULT),_$(RESET_FAULT) --fault $(RESET_FAULT))

early:
	signoff run signoff/bloedite_pkt.toml --early $(RESULTS)/3_place.def

LAYOUT_DEF ?= $(RESULTS)/3_place.def
check-layout:
	python3 scripts/check_layout.py --def $(LAYOUT_DEF) --start-def $(RESULTS)/2_floorplan.def --config flow/config.mk

equivalence:
	$(EQUIVALENCE)

# B revision sources: a copy of the frozen tree with the revision's patches applied
ECO_B_SOURCE = build/eco/b/src

.PHONY: eco-b-source
eco-b-source:
	rm -rf $(ECO_B_SOURCE)
	mkdir -p $(ECO_B_SOURCE)
	cp -r rtl tb model tests design.json $(ECO_B_SOURCE)/
	for patch in eco/b_revision/*.patch; do \
	  echo "eco-b-source: applying $$patch"; \
	  patch -p1 --forward --batch --no-backup-if-mismatch -d $(ECO_B_SOURCE) < $$patch || exit 1; \
	done

# B revision layout: the spares of the base layout rewired in metal, then
# the flow's final report and GDS steps as a layout variant of its own
B_RESULTS = $(BUILD)/results/ihp-sg13g2/bloedite_pkt/b
ECO_B_LAYOUT = build/eco/b/layout
ROUTING_LAYERS = $(foreach bound,MIN MAX,$(bound)_ROUTING_LAYER=$(shell sed -n 's/^export $(bound)_ROUTING_LAYER = //p' flow/config.mk))

.PHONY: eco-b-layout eco-b-compare
eco-b-layout:
	@test -f $(RESULTS)/6_final.odb || { echo "eco-b-layout: no base layout, run make final first"; exit 1; }
	rm -rf $(B_RESULTS) $(ECO_B_LAYOUT)
	mkdir -p $(B_RESULTS) $(ECO_B_LAYOUT)
	ECO_BASE_DB=$(RESULTS)/6_final.odb ECO_OUT_DB=$(B_RESULTS)/6_1_fill.odb \
	  ECO_REPORT=$(ECO_B_LAYOUT)/spares.rpt ECO_DRC_REPORT=$(ECO_B_LAYOUT)/route_drc.rpt $(ROUTING_LAYERS) \
	  $(LAYOUT_SCRIPT) eco/b_revision/layout.tcl 2>&1 | tee $(ECO_B_LAYOUT)/layout.log; exit $${PIPESTATUS[0]}
	cp $(RESULTS)/6_1_fill.sdc $(B_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(B_RESULTS)/6_final.sdc
	$(FLOW) FLOW_VARIANT=b NUM_CORES=$(SYNTH_THREADS) do-6_report do-gds
	ls -l $(B_RESULTS)/6_final.*

# Synthesis of the B revision's RTL, the reference netlist of its sign-off.
# It reads the B sources that make eco-b-source writes.
ECO_B_SYNTH = build/eco/b/synth
B_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/b_revision/design.json"))["files"]))')

.PHONY: eco-b-synth
eco-b-synth:
	mkdir -p $(ECO_B_SYNTH)
	$(SYNTHESIZE) $(ECO_B_SYNTH) $(N_LANES) $(B_RTL) 2>&1 | tee build/eco/b/synth.log; exit $${PIPESTATUS[0]}

# Layer comparison of the B GDS with the base GDS through Contact
PYTHON_EXE ?= python3
eco-b-compare:
	$(PYTHON_EXE) scripts/layer_compare.py --base $(RESULTS)/6_final.gds --revised $(B_RESULTS)/6_final.gds

# Spares left after the B revision, by region, for a later metal-only change
.PHONY: spare-count
SPARE_COUNT_REPORT ?= $(ECO_B_LAYOUT)/spare_count.rpt
spare-count:
	python3 scripts/spare_count.py --base $(RESULTS)/6_final.def --revised $(B_RESULTS)/6_final.def \
	  --report $(ECO_B_LAYOUT)/spares.rpt --output $(SPARE_COUNT_REPORT)

# Reference model self-test and the generated cases
model-test:
	python3 model/test_model.py
	python3 model/make_cases.py --check

# Testbench, coverage, mutants and lock by the sign-off command
function:
	signoff run signoff/bloedite_pkt.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j 4

# The derivative in CI: its sources, synthesis and placement, the layout
# check, the early sign-off and the lock and design checks of its level.
# The C revision follows with its sources and synthesis, its early sign-off
# on that netlist and the lock, design and bench checks of its level.
lp-function:
	signoff run signoff/bloedite_pkt_lp.toml --only lock,design --out build/signoff/lp_function

# CI compares the stage stamps first, since they write the derivatives' and
# the speed grade's sources, then runs the base revision's steps, the
# derivatives' steps, the speed grade's steps and the single-port
# derivative's steps side by side, each group in order, since they share no
# build folder.
CI_BASE_STEPS = model-test function place check-layout equivalence early
CI_DERIVATIVE_STEPS = lp-place lp-check-layout lp-early lp-function lp-c-source lp-c-synth lp-c-early lp-c-function
CI_GRADE_STEPS = hs-source hs-place hs-check-layout hs-early hs-function
CI_SINGLE_PORT_STEPS = sp-source sp-place sp-check-layout sp-early sp-function

.PHONY: model-test function lp-function ci ci-base ci-derivatives ci-grade ci-single-port
ci:
	$(MAKE) --no-print-directory check-stamps
	$(MAKE) --no-print-directory -j 4 ci-base ci-derivatives ci-grade ci-single-port

ci-base:
	$(MAKE) --no-print-directory -j 1 $(CI_BASE_STEPS)

ci-derivatives:
	$(MAKE) --no-print-directory -j 1 $(CI_DERIVATIVE_STEPS)

ci-grade:
	$(MAKE) --no-print-directory -j 1 $(CI_GRADE_STEPS)

ci-single-port:
	$(MAKE) --no-print-directory -j 1 $(CI_SINGLE_PORT_STEPS)

# Hand-off views of both revisions, each in a folder of its own. Each
# corner's SPEF and Liberty are written in a session of their own with only
# that corner loaded, since with several loaded the fast model takes the slow
# clock-to-output delays.
VIEWS = build/views
SLOW_VIEW_LIBS = $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)
TYPICAL_VIEW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
FAST_VIEW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
VIEW_FILES = bloedite_pkt.gds bloedite_pkt.def bloedite_pkt.v bloedite_pkt.lef \
  $(foreach corner,slow typ fast,bloedite_pkt_$(corner).spef bloedite_pkt_$(corner).lib) \
  bloedite_pkt_func.sdc bloedite_pkt_shift.sdc signoff/report.json

# Stop on a missing input and name the target that builds it.
# Arguments: files, make target
define require_views_input
	@for file in $(1); do \
	  test -s $$file || { echo "views: $$file is missing, run make $(2) first"; exit 1; }; \
	done
endef

# Write one revision's views and copy its last sign-off report folder.
# Arguments: folder name, flow results, sign-off report folder
define revision_views
	mkdir -p $(VIEWS)/$(1)
	cp $(2)/6_final.gds $(VIEWS)/$(1)/bloedite_pkt.gds
	cp $(2)/6_final.def $(VIEWS)/$(1)/bloedite_pkt.def
	cp $(2)/6_final.v $(VIEWS)/$(1)/bloedite_pkt.v
	for corner in slow typ fast; do \
	  case $$corner in slow) libs="$(SLOW_VIEW_LIBS)";; typ) libs="$(TYPICAL_VIEW_LIBS)";; fast) libs="$(FAST_VIEW_LIBS)";; esac; \
	  VIEW_DIR=$(VIEWS)/$(1) VIEW_DB=$(2)/6_final.odb VIEW_CORNER=$$corner VIEW_LIBS="$$libs" $(VIEW_SDC) \
	    $(LAYOUT_SCRIPT) flow/write_views.tcl || exit 1; \
	done
	for mode in func shift; do \
	  VIEW_DIR=$(VIEWS)/$(1) VIEW_DB=$(2)/6_final.odb VIEW_MODE=$$mode VIEW_LIBS="$(SLOW_VIEW_LIBS)" $(VIEW_SDC) \
	    $(LAYOUT_SCRIPT) flow/write_views.tcl || exit 1; \
	done
	cp -r $(3) $(VIEWS)/$(1)/signoff
	@python3 -c 'import json, sys; print("views: $(1) sign-off verdict", json.load(open(sys.argv[1]))["verdict"])' \
	  $(VIEWS)/$(1)/signoff/report.json
endef

# List every file of a revision's views with its sha256 and size in bytes
define views_manifest
	@for file in $(addprefix $(VIEWS)/$(1)/,$(VIEW_FILES)); do \
	  test -s $$file || { echo "views: $$file was not written"; exit 1; }; \
	done
	cd $(VIEWS)/$(1) && find . -type f ! -name MANIFEST -printf '%P\n' | LC_ALL=C sort | while read -r file; do \
	  echo "$$(sha256sum < "$$file" | cut -c1-64)  $$(stat -c %s "$$file")  $$file"; \
	done > MANIFEST
	@echo "views: $(VIEWS)/$(1)/MANIFEST lists $$(wc -l < $(VIEWS)/$(1)/MANIFEST) files"
endef

views:
	$(call require_views_input,$(addprefix $(RESULTS)/6_final.,odb v def gds),final)
	$(call require_views_input,$(addprefix $(B_RESULTS)/6_final.,odb v def gds),eco-b-layout)
	$(call require_views_input,$(SIGNOFF_OUT)/report.json,signoff-run)
	$(call require_views_input,$(SIGNOFF_B_OUT)/report.json,signoff-run-b)
	$(call require_views_input,$(addprefix $(LP_RESULTS)/6_final.,odb v def gds),lp-final)
	$(call require_views_input,$(SIGNOFF_LP_OUT)/report.json,lp-signoff-run)
	$(call require_views_input,$(addprefix $(LP_C_RESULTS)/6_final.,odb v def gds),lp-c-layout)
	$(call require_views_input,$(SIGNOFF_LP_C_OUT)/report.json,lp-c-signoff-run)
	rm -rf $(VIEWS)
	$(call revision_views,base,$(RESULTS),$(SIGNOFF_OUT))
	$(call revision_views,b,$(B_RESULTS),$(SIGNOFF_B_OUT))
	python3 scripts/lef_compare.py --base $(VIEWS)/base/bloedite_pkt.lef --revised $(VIEWS)/b/bloedite_pkt.lef
	$(call views_manifest,base)
	$(call views_manifest,b)
	$(call revision_views,lp,$(LP_RESULTS),$(SIGNOFF_LP_OUT))
	$(call views_manifest,lp)
	$(call require_views_input,$(addprefix $(LP_C_RESULTS)/6_final.,odb v def gds),lp-c-layout)
	$(call require_views_input,$(SIGNOFF_LP_C_OUT)/report.json,lp-c-signoff-run)
	$(call revision_views,lp_c,$(LP_C_RESULTS),$(SIGNOFF_LP_C_OUT))
	python3 scripts/lef_compare.py --base $(VIEWS)/lp/bloedite_pkt.lef --revised $(VIEWS)/lp_c/bloedite_pkt.lef
	$(call views_manifest,lp_c)
	ls -l $(VIEWS)/base $(VIEWS)/b $(VIEWS)/lp $(VIEWS)/lp_c

# The derivative's views alone, for a build folder that holds only the derivative
lp-views:
	$(call require_views_input,$(addprefix $(LP_RESULTS)/6_final.,odb v def gds),lp-final)
	$(call require_views_input,$(SIGNOFF_LP_OUT)/report.json,lp-signoff-run)
	rm -rf $(VIEWS)/lp
	$(call revision_views,lp,$(LP_RESULTS),$(SIGNOFF_LP_OUT))
	$(call views_manifest,lp)
	ls -l $(VIEWS)/lp

.PHONY: views lp-views

# Whole sign-off: the layout to GDS, the sign-off command and the project's
# own checks on the final layout. Every step runs even when an earlier one
# fails, and the target fails when any did. RECORD=1 records the run.
SIGNOFF_OUT = build/signoff/bloedite_pkt
SIGNOFF_B_OUT = build/signoff/bloedite_pkt_b
B_SIGNOFF_STEPS = eco-b-source eco-b-synth eco-b-layout eco-b-compare spare-count signoff-run-b check-scan-b check-reset-b
SIGNOFF_STEPS = final signoff-run check-layout check-clock check-scan check-reset $(B_SIGNOFF_STEPS)

signoff-run:
	signoff run signoff/bloedite_pkt.toml --out $(SIGNOFF_OUT) -j 8 $(if $(filter 1,$(RECORD)),--record)

signoff-run-b:
	signoff run signoff/bloedite_pkt_b.toml --out $(SIGNOFF_B_OUT) -j 8 $(if $(filter 1,$(RECORD)),--record)

# Scan shift and reset simulations on the B netlist
check-scan-b:
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(B_RESULTS)/6_final.v

check-reset-b:
	$(MAKE) --no-print-directory check-reset RESET_NETLIST=$(B_RESULTS)/6_final.v

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step LAYOUT_DEF=$(RESULTS)/6_final.def || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# The B revision alone, on the base layout that make final rebuilds
b-signoff:
	@failed=""; \
	for step in final $(B_SIGNOFF_STEPS); do \
	  echo "b-signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step LAYOUT_DEF=$(RESULTS)/6_final.def || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "b-signoff: FAIL in$$failed"; exit 1; fi; \
	echo "b-signoff: every step passed"

.PHONY: signoff b-signoff signoff-run signoff-run-b check-scan-b check-reset-b

# Bounded proof that the surviving mutant of reg_port changes no output of the
# port, outside CI. The mutant is built from the RTL by one substitution. The
# runs on a faster reg_clk and on a longer return must fail, to show that the
# miter can.
FORMAL = build/formal
WITHDRAWN_PROOFS = func test switch
WITHDRAWN_FAILS = reach fast_reg late_return

prove-withdrawn:
	mkdir -p $(FORMAL)
	sed -e 's/^module reg_port$$/module reg_port_mutant/' \
	  -e "s/else if (core_busy && !req_seen)/else if (1'b0 \&\& !req_seen)/" \
	  rtl/reg_port.sv > $(FORMAL)/reg_port_mutant.sv
	test "$$(diff rtl/reg_port.sv $(FORMAL)/reg_port_mutant.sv | grep -c '^>')" = 2
	@failed=""; \
	echo "prove-withdrawn: return latency"; \
	(cd formal && sby -f -d ../$(FORMAL)/return_latency return_latency.sby > /dev/null); \
	echo "  $$(cat $(FORMAL)/return_latency/status)"; \
	grep -q '^PASS' $(FORMAL)/return_latency/status || failed="$$failed return_latency"; \
	for task in $(WITHDRAWN_PROOFS) $(WITHDRAWN_FAILS); do \
	  echo "prove-withdrawn: $$task"; \
	  (cd formal && sby -f -d ../$(FORMAL)/$$task withdrawn.sby $$task > /dev/null); \
	  echo "  $$(cat $(FORMAL)/$$task/status)"; \
	  case " $(WITHDRAWN_FAILS) " in \
	    *" $$task "*) grep -q '^FAIL' $(FORMAL)/$$task/status || failed="$$failed $$task" ;; \
	    *) grep -q '^PASS' $(FORMAL)/$$task/status || failed="$$failed $$task" ;; \
	  esac; \
	done; \
	if [ -n "$$failed" ]; then echo "prove-withdrawn: FAIL in$$failed"; exit 1; fi; \
	echo "prove-withdrawn: every run gave its expected result"

.PHONY: prove-withdrawn

# Low-power derivative bloedite_pkt_lp: the B tree with inferred clock gates,
# laid out as the flow variant lp in a build folder of its own
LP_BUILD = build/lp
LP_SOURCE = $(LP_BUILD)/src
LP_FLOW_BUILD = $(LP_BUILD)/flow
LP_RESULTS = $(LP_FLOW_BUILD)/results/ihp-sg13g2/bloedite_pkt/lp
LP_REPORTS = $(LP_FLOW_BUILD)/reports/ihp-sg13g2/bloedite_pkt/lp
LP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("lp/design.json"))["files"]))')

# Smallest bank that gets a gate, from the width trial (runs/lp_bank_width.rst)
LP_MIN_BITS = 4
LP_MAX_BITS = 0

.PHONY: lp-source lp-synth lp-trial lp-floorplan lp-place lp-cts lp-route lp-final

# Sources: the B revision's tree
lp-source: eco-b-source
	rm -rf $(LP_SOURCE)
	mkdir -p $(LP_BUILD)
	cp -r $(ECO_B_SOURCE) $(LP_SOURCE)

LP_SYNTH_INPUTS = $(LP_RTL) lp/design.json constraints/*.sdc constraints/lp/synth.sdc tools/synth_lp.tcl

$(LP_BUILD)/synth.inputs: FORCE
	$(call stamp,$(LP_SYNTH_INPUTS),N_LANES=$(N_LANES) LP_MIN_BITS=$(LP_MIN_BITS) LP_MAX_BITS=$(LP_MAX_BITS))

$(LP_BUILD)/synth/netlist.v: $(LP_BUILD)/synth.inputs
	mkdir -p $(LP_BUILD)/synth
	$(SYNTHESIZE_LP) $(LP_BUILD)/synth $(N_LANES) $(LP_MIN_BITS) $(LP_MAX_BITS) $(LP_RTL) 2>&1 | tee $(LP_BUILD)/synth.log; exit $${PIPESTATUS[0]}
	mkdir -p $(LP_RESULTS)
	rm -f $(LP_RESULTS)/1_synth.odb $(LP_RESULTS)/1_synth.sdc
	cp $(LP_BUILD)/synth/netlist.v $(LP_RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(LP_RESULTS)/1_2_yosys.sdc

lp-synth: $(LP_BUILD)/synth/netlist.v

# Bank-width trial: one synthesis for each smallest bank width in LP_TRIAL_BITS
LP_TRIAL_BITS ?= 4 8 16
lp-trial:
	for bits in $(LP_TRIAL_BITS); do \
	  mkdir -p $(LP_BUILD)/trial/bits_$$bits; \
	  $(SYNTHESIZE_LP) $(LP_BUILD)/trial/bits_$$bits $(N_LANES) $$bits $(LP_MAX_BITS) $(LP_RTL) \
	    > $(LP_BUILD)/trial/bits_$$bits.log 2>&1 || exit 1; \
	done
	python3 scripts/bank_trial.py $(addprefix $(LP_BUILD)/trial/bits_,$(LP_TRIAL_BITS))

LP_HOOKS = $(FLOW_HOOKS) flow/lp/pre_floorplan.tcl
LP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/lp/config.mk \
  WORK_HOME=$(LP_FLOW_BUILD) -o $(LP_RESULTS)/1_2_yosys.v -o $(LP_RESULTS)/1_2_yosys.sdc $(addprefix -o $(CURDIR)/,$(LP_HOOKS))

LP_FLOORPLAN_INPUTS = $(FLOORPLAN_INPUTS) flow/lp/config.mk flow/lp/settings.tcl flow/lp/pre_floorplan.tcl
LP_PLACE_INPUTS = $(PLACE_INPUTS) flow/lp/post_global_place.tcl
LP_CTS_INPUTS = $(CTS_INPUTS) flow/lp/clock_settings.tcl flow/lp/clock_tree.tcl flow/lp/clock_trunk.tcl flow/lp/post_cts.tcl
LP_ROUTE_INPUTS = $(ROUTE_INPUTS)

$(LP_RESULTS)/floorplan.inputs: FORCE
	$(call stamp,$(LP_FLOORPLAN_INPUTS),,$(LP_RESULTS)/2_* $(LP_RESULTS)/3_*)

$(LP_RESULTS)/place.inputs: FORCE
	$(call stamp,$(LP_PLACE_INPUTS),,$(LP_RESULTS)/3_3_* $(LP_RESULTS)/3_4_* $(LP_RESULTS)/3_5_* $(LP_RESULTS)/3_place*)

$(LP_RESULTS)/cts.inputs: FORCE
	$(call stamp,$(LP_CTS_INPUTS),,$(LP_RESULTS)/4_* $(LP_RESULTS)/5_* $(LP_RESULTS)/6_*)

$(LP_RESULTS)/route.inputs: FORCE
	$(call stamp,$(LP_ROUTE_INPUTS),,$(LP_RESULTS)/5_* $(LP_RESULTS)/6_*)

lp-floorplan: lp-synth $(LP_RESULTS)/floorplan.inputs
	$(LP_FLOW) floorplan
	CHECK_DB=$(LP_RESULTS)/2_floorplan.odb CHECK_SDC=constraints/flow.sdc $(LAYOUT_SCRIPT) flow/check_constraints.tcl
	STAGE_DB=$(LP_RESULTS)/2_floorplan.odb STAGE_DEF=$(LP_RESULTS)/2_floorplan.def $(LAYOUT_SCRIPT) flow/write_def.tcl

lp-place: lp-floorplan $(LP_RESULTS)/place.inputs
	$(LP_FLOW) place
	CHECK_DB=$(LP_RESULTS)/3_place.odb CHECK_SDC=constraints/flow.sdc $(LAYOUT_SCRIPT) flow/check_constraints.tcl
	STAGE_DB=$(LP_RESULTS)/3_place.odb STAGE_DEF=$(LP_RESULTS)/3_place.def $(LAYOUT_SCRIPT) flow/write_def.tcl
	for mode in func shift; do \
	  STAGE_DB=$(LP_RESULTS)/3_place.odb TIMING_SDC=constraints/$$mode.sdc TIMING_REPORT=$(LP_REPORTS)/3_place_$$mode.rpt \
	    $(LAYOUT_SCRIPT) flow/report_timing.tcl || exit 1; \
	done

lp-cts: lp-place $(LP_RESULTS)/cts.inputs
	$(LP_FLOW) cts
	STAGE_DB=$(LP_RESULTS)/4_cts.odb STAGE_DEF=$(LP_RESULTS)/4_cts.def $(LAYOUT_SCRIPT) flow/write_def.tcl
	for mode in func shift; do \
	  STAGE_DB=$(LP_RESULTS)/4_cts.odb TIMING_SDC=constraints/$$mode.sdc TIMING_REPORT=$(LP_REPORTS)/4_cts_$$mode.rpt \
	    $(LAYOUT_SCRIPT) flow/report_timing.tcl || exit 1; \
	done
	-$(MAKE) --no-print-directory check-clock CLOCK_DB=$(LP_RESULTS)/4_cts.odb CLOCK_REPORT=$(LP_REPORTS)/4_clock.rpt

lp-route: lp-cts $(LP_RESULTS)/route.inputs
	$(LP_FLOW) route
	STAGE_DB=$(LP_RESULTS)/5_route.odb STAGE_DEF=$(LP_RESULTS)/5_route.def $(LAYOUT_SCRIPT) flow/write_def.tcl

lp-final: lp-route
	$(LP_FLOW) finish
	$(MAKE) --no-print-directory check-clock CLOCK_DB=$(LP_RESULTS)/6_final.odb CLOCK_REPORT=$(LP_REPORTS)/6_clock.rpt
	$(MAKE) --no-print-directory lp-check-layout LP_LAYOUT_DEF=$(LP_RESULTS)/6_final.def

LP_LAYOUT_DEF ?= $(LP_RESULTS)/3_place.def
.PHONY: lp-check-layout
lp-check-layout:
	python3 scripts/check_layout.py --def $(LP_LAYOUT_DEF) --start-def $(LP_RESULTS)/2_floorplan.def --config flow/lp/config.mk

.PHONY: lp-check-clock lp-check-scan lp-check-reset lp-equivalence lp-early lp-spare-cover
lp-check-clock:
	$(MAKE) --no-print-directory check-clock CLOCK_DB=$(LP_RESULTS)/6_final.odb CLOCK_REPORT=$(LP_REPORTS)/6_clock.rpt

lp-check-scan:
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(LP_RESULTS)/6_final.v

lp-check-reset:
	$(MAKE) --no-print-directory check-reset RESET_NETLIST=$(LP_RESULTS)/6_final.v

lp-equivalence:
	$(EQUIVALENCE_LP)

lp-early:
	signoff run signoff/bloedite_pkt_lp.toml --early $(LP_RESULTS)/3_place.def

# Free spares near each lane's running-mean enable and near the framer,
# against what a change like the B revision's takes there
LP_SPARE_DEF ?= $(LP_RESULTS)/6_final.def
lp-spare-cover:
	python3 scripts/spare_cover.py --def $(LP_SPARE_DEF) --output $(LP_REPORTS)/spare_cover.rpt

# Whole sign-off of the derivative: the layout to GDS, the sign-off command
# and the project's checks, equivalence through the gates and the base stage
# stamps among them. Every step runs even when an earlier one fails.
SIGNOFF_LP_OUT = build/signoff/bloedite_pkt_lp
LP_SIGNOFF_STEPS = lp-source lp-final lp-signoff-run lp-check-layout lp-check-clock lp-check-scan lp-check-reset lp-spare-cover lp-power-breakdown lp-equivalence check-stamps

lp-signoff-run:
	signoff run signoff/bloedite_pkt_lp.toml --out $(SIGNOFF_LP_OUT) -j 8 $(if $(filter 1,$(RECORD)),--record)

lp-signoff:
	@failed=""; \
	for step in $(LP_SIGNOFF_STEPS); do \
	  echo "lp-signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step LP_LAYOUT_DEF=$(LP_RESULTS)/6_final.def || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "lp-signoff: FAIL in$$failed"; exit 1; fi; \
	echo "lp-signoff: every step passed"

.PHONY: lp-signoff lp-signoff-run

# Power of the derivative by part, from the last sign-off's per-instance file
.PHONY: lp-power-breakdown
lp-power-breakdown:
	python3 scripts/power_breakdown.py --instances $(SIGNOFF_LP_OUT)/power/instances.tsv --def $(LP_RESULTS)/6_final.def

# Clock-gating setup slack of the derivative's gates, on its extracted layout at the slow corner
.PHONY: lp-gating-report
lp-gating-report:
	GATING_DB=$(LP_RESULTS)/6_final.odb GATING_SPEF=$(LP_RESULTS)/6_final.spef $(LAYOUT_SCRIPT) scripts/gating_report.tcl

# C revision of the derivative, bloedite_pkt_lp_c: the B tree without change 1
# and with a revision ID of its own, made in metal on the derivative's routed
# layout, in a build folder of its own
LP_C_BUILD = build/lp_c
LP_C_SOURCE = $(LP_C_BUILD)/src
LP_C_SYNTH = $(LP_C_BUILD)/synth
LP_C_ECO = $(LP_C_BUILD)/eco
LP_C_FLOW_BUILD = $(LP_C_BUILD)/flow
LP_C_RESULTS = $(LP_C_FLOW_BUILD)/results/ihp-sg13g2/bloedite_pkt/lp_c
LP_C_REPORTS = $(LP_C_FLOW_BUILD)/reports/ihp-sg13g2/bloedite_pkt/lp_c
LP_C_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/lp_c_revision/design.json"))["files"]))')

.PHONY: lp-c-source lp-c-synth lp-c-layout lp-c-compare

# Stage stamps of the C revision. Its synthesis and ECO run whenever they are
# called, so these only record their inputs, for the comparison with release
# 1.2's copies.
LP_C_SYNTH_INPUTS = $(LP_C_RTL) eco/lp_c_revision/design.json constraints/*.sdc constraints/lp/synth.sdc tools/synth_lp.tcl
LP_C_ECO_INPUTS = $(wildcard eco/lp_c_revision/*.patch) eco/lp_c_revision/layout.tcl

$(LP_C_BUILD)/synth.inputs: FORCE
	$(call stamp,$(LP_C_SYNTH_INPUTS),N_LANES=$(N_LANES) LP_MIN_BITS=$(LP_MIN_BITS) LP_MAX_BITS=$(LP_MAX_BITS))

$(LP_C_BUILD)/eco.inputs: FORCE
	$(call stamp,$(LP_C_ECO_INPUTS),$(ROUTING_LAYERS))

# Sources: a copy of the B tree with the C revision's patches applied
lp-c-source: eco-b-source
	rm -rf $(LP_C_SOURCE)
	mkdir -p $(LP_C_BUILD)
	cp -r $(ECO_B_SOURCE) $(LP_C_SOURCE)
	for patch in eco/lp_c_revision/*.patch; do \
	  echo "lp-c-source: applying $$patch"; \
	  patch -p1 --forward --batch --no-backup-if-mismatch -d $(LP_C_SOURCE) < $$patch || exit 1; \
	done

# Synthesis of the C revision's RTL with inferred gates, the reference
# netlist of its sign-off. It reads the sources that make lp-c-source writes.
lp-c-synth:
	mkdir -p $(LP_C_SYNTH)
	$(SYNTHESIZE_LP) $(LP_C_SYNTH) $(N_LANES) $(LP_MIN_BITS) $(LP_MAX_BITS) $(LP_C_RTL) 2>&1 | tee $(LP_C_BUILD)/synth.log; exit $${PIPESTATUS[0]}

# C revision layout: the derivative's routed layout rewired in metal, then the
# flow's final report and GDS steps as a variant of its own
LP_C_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/lp/config.mk \
  WORK_HOME=$(LP_C_FLOW_BUILD) FLOW_VARIANT=lp_c NUM_CORES=$(SYNTH_THREADS)

lp-c-layout:
	@test -f $(LP_RESULTS)/6_final.odb || { echo "lp-c-layout: no derivative layout, run make lp-final first"; exit 1; }
	rm -rf $(LP_C_RESULTS) $(LP_C_ECO)
	mkdir -p $(LP_C_RESULTS) $(LP_C_ECO)
	ECO_BASE_DB=$(LP_RESULTS)/6_final.odb ECO_OUT_DB=$(LP_C_RESULTS)/6_1_fill.odb \
	  ECO_REPORT=$(LP_C_ECO)/eco.rpt ECO_DRC_REPORT=$(LP_C_ECO)/route_drc.rpt $(ROUTING_LAYERS) \
	  $(LAYOUT_SCRIPT) eco/lp_c_revision/layout.tcl 2>&1 | tee $(LP_C_ECO)/layout.log; exit $${PIPESTATUS[0]}
	cp $(LP_RESULTS)/6_1_fill.sdc $(LP_C_RESULTS)/6_1_fill.sdc
	cp $(LP_RESULTS)/6_final.sdc $(LP_C_RESULTS)/6_final.sdc
	$(LP_C_FLOW) do-6_report do-gds
	ls -l $(LP_C_RESULTS)/6_final.*

# Layer comparison of the C GDS with the derivative's through Contact
lp-c-compare:
	$(PYTHON_EXE) scripts/layer_compare.py --base $(LP_RESULTS)/6_final.gds --revised $(LP_C_RESULTS)/6_final.gds

.PHONY: lp-c-check-layout lp-c-check-clock lp-c-check-scan lp-c-check-reset lp-c-equivalence lp-c-early
.PHONY: lp-c-spare-count lp-c-spare-cover lp-c-power-breakdown lp-c-function

lp-c-check-layout:
	python3 scripts/check_layout.py --def $(LP_C_RESULTS)/6_final.def --start-def $(LP_RESULTS)/2_floorplan.def --config flow/lp/config.mk

lp-c-check-clock:
	$(MAKE) --no-print-directory check-clock CLOCK_DB=$(LP_C_RESULTS)/6_final.odb CLOCK_REPORT=$(LP_C_REPORTS)/6_clock.rpt

lp-c-check-scan:
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(LP_C_RESULTS)/6_final.v

lp-c-check-reset:
	$(MAKE) --no-print-directory check-reset RESET_NETLIST=$(LP_C_RESULTS)/6_final.v

lp-c-equivalence:
	$(EQUIVALENCE_LP_C)

# Constraints of the C level on its synthesized netlist, for CI
lp-c-early:
	signoff run signoff/bloedite_pkt_lp_c.toml --early $(LP_C_SYNTH)/netlist.v

# Testbench checks of the C level, for CI
lp-c-function:
	signoff run signoff/bloedite_pkt_lp_c.toml --only lock,design,bench --out build/signoff/lp_c_function -j 4

# Spares left after the C revision by region, and the cover that they give a later change
lp-c-spare-count:
	python3 scripts/spare_count.py --base $(LP_RESULTS)/6_final.def --revised $(LP_C_RESULTS)/6_final.def \
	  --report $(LP_C_ECO)/eco.rpt --output $(LP_C_ECO)/spare_count.rpt

lp-c-spare-cover:
	python3 scripts/spare_cover.py --def $(LP_C_RESULTS)/6_final.def --output $(LP_C_REPORTS)/spare_cover.rpt

SIGNOFF_LP_C_OUT = build/signoff/bloedite_pkt_lp_c

lp-c-power-breakdown:
	python3 scripts/power_breakdown.py --instances $(SIGNOFF_LP_C_OUT)/power/instances.tsv --def $(LP_C_RESULTS)/6_final.def

# Whole sign-off of the C revision: the derivative's layout rebuilt from its
# own scripts, the ECO, the sign-off command and the project's checks. Every
# step runs even when an earlier one fails.
LP_C_SIGNOFF_STEPS = lp-source lp-final lp-c-source lp-c-synth lp-c-layout lp-c-compare lp-c-signoff-run \
  lp-c-check-layout lp-c-check-clock lp-c-check-scan lp-c-check-reset lp-c-spare-count lp-c-spare-cover \
  lp-c-power-breakdown lp-c-equivalence check-stamps

.PHONY: lp-c-signoff lp-c-signoff-run
lp-c-signoff-run:
	signoff run signoff/bloedite_pkt_lp_c.toml --out $(SIGNOFF_LP_C_OUT) -j 8 $(if $(filter 1,$(RECORD)),--record)

lp-c-signoff:
	@failed=""; \
	for step in $(LP_C_SIGNOFF_STEPS); do \
	  echo "lp-c-signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step LP_LAYOUT_DEF=$(LP_RESULTS)/6_final.def || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "lp-c-signoff: FAIL in$$failed"; exit 1; fi; \
	echo "lp-c-signoff: every step passed"

# The C revision's views alone. Its abstract must equal the derivative's,
# which is written from the derivative's final layout into a scratch folder
# of its own, so that no sign-off of the derivative is needed here.
LP_C_REFERENCE_VIEWS = $(LP_C_BUILD)/derivative_views
.PHONY: lp-c-views
lp-c-views:
	$(call require_views_input,$(addprefix $(LP_C_RESULTS)/6_final.,odb v def gds),lp-c-layout)
	$(call require_views_input,$(SIGNOFF_LP_C_OUT)/report.json,lp-c-signoff-run)
	$(call require_views_input,$(LP_RESULTS)/6_final.odb,lp-final)
	rm -rf $(VIEWS)/lp_c $(LP_C_REFERENCE_VIEWS)
	$(call revision_views,lp_c,$(LP_C_RESULTS),$(SIGNOFF_LP_C_OUT))
	mkdir -p $(LP_C_REFERENCE_VIEWS)
	VIEW_DIR=$(LP_C_REFERENCE_VIEWS) VIEW_DB=$(LP_RESULTS)/6_final.odb VIEW_CORNER=slow VIEW_LIBS="$(SLOW_VIEW_LIBS)" \
	  $(LAYOUT_SCRIPT) flow/write_views.tcl
	python3 scripts/lef_compare.py --base $(LP_C_REFERENCE_VIEWS)/bloedite_pkt.lef --revised $(VIEWS)/lp_c/bloedite_pkt.lef
	$(call views_manifest,lp_c)
	ls -l $(VIEWS)/lp_c

# Stage stamps against their releases': the base revision's against release
# 1.0's, so that later work leaves the inputs of its taped-out layout
# unchanged, and those of the derivative, the C revision, the speed grade
# and the single-port derivative against release 1.5's, which mends the B
# tree that feeds them and keeps their outlines. The other levels' sources
# are written first, since their synthesis stamps hash them. Releases 1.1
# to 1.4 keep their own copies as records.
STAMPS_1_0 = runs/release_1_0_stamps
STAMPS_1_5 = runs/release_1_5_stamps
BASE_STAMPS = $(BUILD)/synth.inputs $(RESULTS)/floorplan.inputs $(RESULTS)/place.inputs $(RESULTS)/cts.inputs $(RESULTS)/route.inputs
LP_STAMPS = $(LP_BUILD)/synth.inputs $(LP_RESULTS)/floorplan.inputs $(LP_RESULTS)/place.inputs $(LP_RESULTS)/cts.inputs $(LP_RESULTS)/route.inputs
LP_C_STAMPS = $(LP_C_BUILD)/synth.inputs $(LP_C_BUILD)/eco.inputs
HS_STAMPS = build/hs/synth.inputs $(addprefix build/hs/flow/results/ihp-sg13g2/bloedite_pkt/hs/,floorplan.inputs \
  place.inputs cts.inputs route.inputs)
SP_STAMPS = build/sp/synth.inputs $(addprefix build/sp/flow/results/ihp-sg13g2/bloedite_pkt/sp/,floorplan.inputs \
  place.inputs cts.inputs route.inputs)
STAMP_ENTRIES = $(addprefix 1.0:$(STAMPS_1_0):,$(BASE_STAMPS)) $(addprefix 1.5:$(STAMPS_1_5)/lp:,$(LP_STAMPS)) \
  $(addprefix 1.5:$(STAMPS_1_5)/lp_c:,$(LP_C_STAMPS)) $(addprefix 1.5:$(STAMPS_1_5)/hs:,$(HS_STAMPS)) \
  $(addprefix 1.5:$(STAMPS_1_5)/sp:,$(SP_STAMPS))
.PHONY: check-stamps
check-stamps: lp-source lp-c-source hs-source sp-source $(BASE_STAMPS) $(LP_STAMPS) $(LP_C_STAMPS) $(HS_STAMPS) $(SP_STAMPS)
	@failed=""; \
	for entry in $(STAMP_ENTRIES); do \
	  IFS=: read -r release copies stamp <<< "$$entry"; \
	  name="$$(basename $$stamp)"; \
	  if cmp -s $$stamp $$copies/$$name; then echo "stamps: $$stamp equals release $$release's"; \
	  else echo "stamps: $$stamp differs from release $$release's"; diff $$copies/$$name $$stamp; failed=1; fi; \
	done; \
	test -z "$$failed"

# 150 MHz speed grade bloedite_pkt_hs: the B tree with the grade's changed
# modules laid over it, synthesized with inferred gates at 6.666 ns, and laid
# out as the flow variant hs in a build folder of its own. HS_BASELINE=1
# builds the B tree alone, for the baseline trial, into build/hs_baseline.
HS_BUILD = build/hs$(if $(filter 1,$(HS_BASELINE)),_baseline)
HS_SOURCE = $(HS_BUILD)/src

.PHONY: hs-source

# Sources: the B tree, written here from the frozen tree and the B patches
# rather than copied from the B revision's folder, so that CI can build both
# side by side; then the grade's modules over it and its test patch
hs-source:
	rm -rf $(HS_SOURCE)
	mkdir -p $(HS_SOURCE)
	cp -r rtl tb model tests design.json $(HS_SOURCE)/
	for patch in eco/b_revision/*.patch; do \
	  echo "hs-source: applying $$patch"; \
	  patch -p1 --forward --batch --no-backup-if-mismatch -d $(HS_SOURCE) < $$patch || exit 1; \
	done
ifneq ($(HS_BASELINE),1)
	for module in $(wildcard hs/rtl/*.sv); do \
	  echo "hs-source: laying $$module over the B tree"; \
	  cp $$module $(HS_SOURCE)/rtl/ || exit 1; \
	done
	for patch in $(wildcard hs/*.patch); do \
	  echo "hs-source: applying $$patch"; \
	  patch -p1 --forward --batch --no-backup-if-mismatch -d $(HS_SOURCE) < $$patch || exit 1; \
	done
endif

# Baseline bench: the locked B bench, unchanged, on the B tree at the grade's
# period, through a trial level in the build folder that includes the grade's
# limits and points at the B tree
HS_BASELINE_LEVEL = build/hs_baseline/level
.PHONY: hs-baseline-bench
hs-baseline-bench:
	$(MAKE) --no-print-directory hs-source HS_BASELINE=1
	mkdir -p $(HS_BASELINE_LEVEL)
	sed -e 's|build/hs/src|build/hs_baseline/src|g' hs/design.json > $(HS_BASELINE_LEVEL)/design.json
	{ echo 'include = "signoff/bloedite_pkt_hs.limits.toml"'; echo 'design = "$(HS_BASELINE_LEVEL)/design.json"'; } \
	  > $(HS_BASELINE_LEVEL)/bloedite_pkt_hs.toml
	printf '\n[[macro]]\nname = "RM_IHPSG13_2P_512x32_c2_bm_bist"\n' >> $(HS_BASELINE_LEVEL)/bloedite_pkt_hs.toml
	signoff run $(HS_BASELINE_LEVEL)/bloedite_pkt_hs.toml --only bench --out build/signoff/hs_baseline_bench -j 4

# Layout of the grade, as the derivative's with the grade's constraints.
# HS_BASELINE=1 times the B tree's single-cycle SRAM read.
HS_FLOW_BUILD = $(HS_BUILD)/flow
HS_RESULTS = $(HS_FLOW_BUILD)/results/ihp-sg13g2/bloedite_pkt/hs
HS_REPORTS = $(HS_FLOW_BUILD)/reports/ihp-sg13g2/bloedite_pkt/hs
HS_RTL = $(subst build/hs/src,$(HS_SOURCE),$(shell python3 -c 'import json; print(" ".join(json.load(open("hs/design.json"))["files"]))'))
ifeq ($(HS_BASELINE),1)
export HS_ONE_CYCLE_READ = 1
endif

.PHONY: hs-synth hs-floorplan hs-place hs-cts hs-route hs-final

HS_SYNTH_INPUTS = $(HS_RTL) hs/design.json constraints/environment.sdc $(wildcard constraints/hs/*.sdc) tools/synth_hs.tcl

$(HS_BUILD)/synth.inputs: FORCE
	$(call stamp,$(HS_SYNTH_INPUTS),N_LANES=$(N_LANES) LP_MIN_BITS=$(LP_MIN_BITS) LP_MAX_BITS=$(LP_MAX_BITS) HS_BASELINE=$(HS_BASELINE))

$(HS_BUILD)/synth/netlist.v: $(HS_BUILD)/synth.inputs
	mkdir -p $(HS_BUILD)/synth
	$(SYNTHESIZE_HS) $(HS_BUILD)/synth $(N_LANES) $(LP_MIN_BITS) $(LP_MAX_BITS) constraints/hs/synth.sdc $(HS_RTL) 2>&1 \
	  | tee $(HS_BUILD)/synth.log; exit $${PIPESTATUS[0]}
	mkdir -p $(HS_RESULTS)
	rm -f $(HS_RESULTS)/1_synth.odb $(HS_RESULTS)/1_synth.sdc
	cp $(HS_BUILD)/synth/netlist.v $(HS_RESULTS)/1_2_yosys.v
	cp constraints/hs/flow.sdc $(HS_RESULTS)/1_2_yosys.sdc

hs-synth: $(HS_BUILD)/synth/netlist.v

HS_HOOKS = $(LP_HOOKS)
HS_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/hs/config.mk \
  WORK_HOME=$(HS_FLOW_BUILD) SYNTH_NETLIST_FILES=$(HS_BUILD)/synth/netlist.v \
  -o $(HS_RESULTS)/1_2_yosys.v -o $(HS_RESULTS)/1_2_yosys.sdc $(addprefix -o $(CURDIR)/,$(HS_HOOKS))

HS_FLOORPLAN_INPUTS = $(LP_FLOORPLAN_INPUTS) flow/hs/config.mk
HS_PLACE_INPUTS = $(LP_PLACE_INPUTS)
HS_CTS_INPUTS = $(LP_CTS_INPUTS)
HS_ROUTE_INPUTS = $(LP_ROUTE_INPUTS)

$(HS_RESULTS)/floorplan.inputs: FORCE
	$(call stamp,$(HS_FLOORPLAN_INPUTS),,$(HS_RESULTS)/2_* $(HS_RESULTS)/3_*)

$(HS_RESULTS)/place.inputs: FORCE
	$(call stamp,$(HS_PLACE_INPUTS),,$(HS_RESULTS)/3_3_* $(HS_RESULTS)/3_4_* $(HS_RESULTS)/3_5_* $(HS_RESULTS)/3_place*)

$(HS_RESULTS)/cts.inputs: FORCE
	$(call stamp,$(HS_CTS_INPUTS),,$(HS_RESULTS)/4_* $(HS_RESULTS)/5_* $(HS_RESULTS)/6_*)

$(HS_RESULTS)/route.inputs: FORCE
	$(call stamp,$(HS_ROUTE_INPUTS),,$(HS_RESULTS)/5_* $(HS_RESULTS)/6_*)

hs-floorplan: hs-synth $(HS_RESULTS)/floorplan.inputs
	$(HS_FLOW) floorplan
	CHECK_DB=$(HS_RESULTS)/2_floorplan.odb CHECK_SDC=constraints/hs/flow.sdc $(LAYOUT_SCRIPT) flow/check_constraints.tcl
	STAGE_DB=$(HS_RESULTS)/2_floorplan.odb STAGE_DEF=$(HS_RESULTS)/2_floorplan.def $(LAYOUT_SCRIPT) flow/write_def.tcl

hs-place: hs-floorplan $(HS_RESULTS)/place.inputs
	$(HS_FLOW) place
	CHECK_DB=$(HS_RESULTS)/3_place.odb CHECK_SDC=constraints/hs/flow.sdc $(LAYOUT_SCRIPT) flow/check_constraints.tcl
	STAGE_DB=$(HS_RESULTS)/3_place.odb STAGE_DEF=$(HS_RESULTS)/3_place.def $(LAYOUT_SCRIPT) flow/write_def.tcl
	for mode in func shift; do \
	  STAGE_DB=$(HS_RESULTS)/3_place.odb TIMING_SDC=constraints/hs/$$mode.sdc TIMING_REPORT=$(HS_REPORTS)/3_place_$$mode.rpt \
	    $(LAYOUT_SCRIPT) flow/report_timing.tcl || exit 1; \
	done

hs-cts: hs-place $(HS_RESULTS)/cts.inputs
	$(HS_FLOW) cts
	STAGE_DB=$(HS_RESULTS)/4_cts.odb STAGE_DEF=$(HS_RESULTS)/4_cts.def $(LAYOUT_SCRIPT) flow/write_def.tcl
	for mode in func shift; do \
	  STAGE_DB=$(HS_RESULTS)/4_cts.odb TIMING_SDC=constraints/hs/$$mode.sdc TIMING_REPORT=$(HS_REPORTS)/4_cts_$$mode.rpt \
	    $(LAYOUT_SCRIPT) flow/report_timing.tcl || exit 1; \
	done
	-$(MAKE) --no-print-directory check-clock CLOCK_DB=$(HS_RESULTS)/4_cts.odb CLOCK_REPORT=$(HS_REPORTS)/4_clock.rpt

hs-route: hs-cts $(HS_RESULTS)/route.inputs
	$(HS_FLOW) route
	STAGE_DB=$(HS_RESULTS)/5_route.odb STAGE_DEF=$(HS_RESULTS)/5_route.def $(LAYOUT_SCRIPT) flow/write_def.tcl

hs-final: hs-route
	$(HS_FLOW) finish
	$(MAKE) --no-print-directory check-clock CLOCK_DB=$(HS_RESULTS)/6_final.odb CLOCK_REPORT=$(HS_REPORTS)/6_clock.rpt
	$(MAKE) --no-print-directory hs-check-layout HS_LAYOUT_DEF=$(HS_RESULTS)/6_final.def

HS_LAYOUT_DEF ?= $(HS_RESULTS)/3_place.def
.PHONY: hs-check-layout
hs-check-layout:
	python3 scripts/check_layout.py --def $(HS_LAYOUT_DEF) --start-def $(HS_RESULTS)/2_floorplan.def --config flow/hs/config.mk

# Failing setup paths of the grade's placement at the slow corner, grouped by
# unit and by start and end (PATH_SLACK_MAX=0.5 takes the near ones too)
HS_PATH_DB ?= $(HS_RESULTS)/3_place.odb
HS_PATH_REPORT ?= $(HS_REPORTS)/3_place_path_groups$(if $(PATH_SLACK_MAX),_$(PATH_SLACK_MAX)).rpt
.PHONY: hs-path-groups
hs-path-groups:
	STAGE_DB=$(HS_PATH_DB) TIMING_SDC=constraints/hs/func.sdc PATH_REPORT=$(HS_PATH_REPORT) \
	  $(LAYOUT_SCRIPT) scripts/path_groups.tcl
	cat $(HS_PATH_REPORT)

.PHONY: hs-check-clock hs-check-scan hs-check-reset hs-equivalence hs-early hs-spare-cover hs-gating-report
.PHONY: hs-power-breakdown hs-function

hs-check-clock:
	$(MAKE) --no-print-directory check-clock CLOCK_DB=$(HS_RESULTS)/6_final.odb CLOCK_REPORT=$(HS_REPORTS)/6_clock.rpt \
	  CLOCK_SDC=constraints/hs/func.sdc

hs-check-scan:
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(HS_RESULTS)/6_final.v

hs-check-reset:
	$(MAKE) --no-print-directory check-reset RESET_NETLIST=$(HS_RESULTS)/6_final.v RESET_DESIGN=hs/design.json

# Equivalence of the final netlist with the grade's RTL through the gates
# (HS_EQ_DB=.../3_place.odb proves the placed netlist)
HS_EQ_DB ?= $(HS_RESULTS)/6_final.odb
hs-equivalence:
	$(EQUIVALENCE_HS)

# Early sign-off on the grade's placement
hs-early:
	signoff run signoff/bloedite_pkt_hs.toml --early $(HS_RESULTS)/3_place.def

# Free spares near each lane's running-mean enable and near the framer
hs-spare-cover:
	python3 scripts/spare_cover.py --def $(HS_RESULTS)/6_final.def --output $(HS_REPORTS)/spare_cover.rpt

# Clock-gating setup slack of every gate, on the extracted layout at the slow corner
hs-gating-report:
	GATING_DB=$(HS_RESULTS)/6_final.odb GATING_SPEF=$(HS_RESULTS)/6_final.spef GATING_SDC=constraints/hs/func.sdc \
	  $(LAYOUT_SCRIPT) scripts/gating_report.tcl

SIGNOFF_HS_OUT = build/signoff/bloedite_pkt_hs

hs-power-breakdown:
	python3 scripts/power_breakdown.py --instances $(SIGNOFF_HS_OUT)/power/instances.tsv --def $(HS_RESULTS)/6_final.def

# Testbench checks of the grade, for CI
hs-function:
	signoff run signoff/bloedite_pkt_hs.toml --only lock,design,bench --out build/signoff/hs_function -j 4

# Whole sign-off of the grade: its sources, the layout to GDS, the sign-off
# command and the project's checks. Every step runs even when an earlier one
# fails.
HS_SIGNOFF_STEPS = hs-source hs-final hs-signoff-run hs-check-layout hs-check-clock hs-gating-report hs-check-scan \
  hs-check-reset hs-spare-cover hs-power-breakdown hs-equivalence check-stamps

.PHONY: hs-signoff hs-signoff-run
hs-signoff-run:
	signoff run signoff/bloedite_pkt_hs.toml --out $(SIGNOFF_HS_OUT) -j 8 $(if $(filter 1,$(RECORD)),--record)

hs-signoff:
	@failed=""; \
	for step in $(HS_SIGNOFF_STEPS); do \
	  echo "hs-signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step HS_LAYOUT_DEF=$(HS_RESULTS)/6_final.def || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "hs-signoff: FAIL in$$failed"; exit 1; fi; \
	echo "hs-signoff: every step passed"

# The speed grade's changed modules against the B revision's, by the
# equivalence checker, and the faults that the reader's assertions must catch
.PHONY: hs-eq-modules hs-assertion-faults
hs-eq-modules: eco-b-source hs-source
	$(EQUIVALENCE_HS_MODULES)

hs-assertion-faults: hs-source
	scripts/hs_assertion_faults.sh

# Picture of the grade's routed layout for the documents
.PHONY: hs-image
hs-image:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(HS_RESULTS)/6_final.def IMAGE_WIDTH=800 IMAGE_PNG=doc/images/layout_hs.png \
	  openroad -no_init -exit scripts/layout_image.tcl

# The same bounded proof for the speed grade, whose reg_clk is 7.5 core
# periods: a step is a quarter of its core period (1.667 ns), reg_clk 30
# steps. Its register port is the frozen one, so the miter's files stand;
# the return latency is proved again on the grade's own tree. The five miter
# runs go side by side.
FORMAL_HS = build/formal_hs
WITHDRAWN_HS_PROOFS = hs_func hs_test hs_switch
WITHDRAWN_HS_FAILS = hs_late_return hs_fast_reg

.PHONY: prove-withdrawn-hs
prove-withdrawn-hs: hs-source
	mkdir -p $(FORMAL) $(FORMAL_HS)
	cmp rtl/reg_port.sv $(HS_SOURCE)/rtl/reg_port.sv
	sed -e 's/^module reg_port$$/module reg_port_mutant/' \
	  -e "s/else if (core_busy && !req_seen)/else if (1'b0 \&\& !req_seen)/" \
	  rtl/reg_port.sv > $(FORMAL)/reg_port_mutant.sv
	test "$$(diff rtl/reg_port.sv $(FORMAL)/reg_port_mutant.sv | grep -c '^>')" = 2
	sed -e 's|^\.\./rtl/|$(CURDIR)/$(HS_SOURCE)/rtl/|' -e 's|^\([a-z_]*\.sv\)$$|$(CURDIR)/formal/\1|' \
	  formal/return_latency.sby > $(FORMAL_HS)/return_latency.sby
	@failed=""; \
	echo "prove-withdrawn-hs: return latency on the grade's tree"; \
	(cd $(FORMAL_HS) && sby -f -d return_latency return_latency.sby > /dev/null); \
	echo "  $$(cat $(FORMAL_HS)/return_latency/status)"; \
	grep -q '^PASS' $(FORMAL_HS)/return_latency/status || failed="$$failed return_latency"; \
	for task in $(WITHDRAWN_HS_PROOFS) $(WITHDRAWN_HS_FAILS); do \
	  (cd formal && sby -f -d ../$(FORMAL_HS)/$$task withdrawn.sby $$task > /dev/null) & \
	done; \
	wait; \
	for task in $(WITHDRAWN_HS_PROOFS) $(WITHDRAWN_HS_FAILS); do \
	  echo "prove-withdrawn-hs: $$task"; \
	  echo "  $$(cat $(FORMAL_HS)/$$task/status)"; \
	  case " $(WITHDRAWN_HS_FAILS) " in \
	    *" $$task "*) grep -q '^FAIL' $(FORMAL_HS)/$$task/status || failed="$$failed $$task" ;; \
	    *) grep -q '^PASS' $(FORMAL_HS)/$$task/status || failed="$$failed $$task" ;; \
	  esac; \
	done; \
	if [ -n "$$failed" ]; then echo "prove-withdrawn-hs: FAIL in$$failed"; exit 1; fi; \
	echo "prove-withdrawn-hs: every run gave its expected result"

# The grade's views alone, written from its own constraints
.PHONY: hs-views
hs-views: VIEW_SDC = VIEW_SDC_DIR=constraints/hs
hs-views:
	$(call require_views_input,$(addprefix $(HS_RESULTS)/6_final.,odb v def gds),hs-final)
	$(call require_views_input,$(SIGNOFF_HS_OUT)/report.json,hs-signoff-run)
	rm -rf $(VIEWS)/hs
	$(call revision_views,hs,$(HS_RESULTS),$(SIGNOFF_HS_OUT))
	$(call views_manifest,hs)
	ls -l $(VIEWS)/hs

# Single-port derivative bloedite_pkt_sp: the B tree with the block's changed
# modules laid over it, one single-port SRAM a lane, synthesized with
# inferred gates at 8.333 ns, and laid out as the flow variant sp in a build
# folder of its own
SP_BUILD = build/sp
SP_SOURCE = $(SP_BUILD)/src

.PHONY: sp-source sp-function

# Sources: the B tree from the frozen tree and the B patches, then the
# block's modules over it and its test patch
sp-source:
	rm -rf $(SP_SOURCE)
	mkdir -p $(SP_SOURCE)
	cp -r rtl tb model tests design.json $(SP_SOURCE)/
	for patch in eco/b_revision/*.patch; do \
	  echo "sp-source: applying $$patch"; \
	  patch -p1 --forward --batch --no-backup-if-mismatch -d $(SP_SOURCE) < $$patch || exit 1; \
	done
	for module in $(wildcard sp/rtl/*.sv); do \
	  echo "sp-source: laying $$module over the B tree"; \
	  cp $$module $(SP_SOURCE)/rtl/ || exit 1; \
	done
	for patch in $(wildcard sp/*.patch); do \
	  echo "sp-source: applying $$patch"; \
	  patch -p1 --forward --batch --no-backup-if-mismatch -d $(SP_SOURCE) < $$patch || exit 1; \
	done

# The block's west end against the B revision's, by the equivalence
# checker, and the faults that the buffer port's assertions must catch
.PHONY: sp-eq-modules sp-assertion-faults
sp-eq-modules: eco-b-source sp-source
	$(EQUIVALENCE_SP_MODULES)

sp-assertion-faults: sp-source
	scripts/sp_assertion_faults.sh

# Withdrawn-access proof for the single-port derivative. Its register port,
# the package and synchronizers of the miter and its clock periods are the
# base's, so the miter runs of prove-withdrawn hold for it unchanged. Only
# the return latency is proved again, on its own tree.
FORMAL_SP = build/formal_sp
WITHDRAWN_MITER_RTL = reg_port.sv bloedite_pkg.sv reset_sync.sv sync_2ff.sv

.PHONY: prove-withdrawn-sp
prove-withdrawn-sp: sp-source
	mkdir -p $(FORMAL_SP)
	for file in $(WITHDRAWN_MITER_RTL); do \
	  echo "prove-withdrawn-sp: comparing $$file with the frozen tree"; \
	  cmp rtl/$$file $(SP_SOURCE)/rtl/$$file || exit 1; \
	done
	python3 -c 'import json, sys; periods = lambda name: {clock["port"]: clock["period_ns"] for clock in json.load(open(name))["clocks"]}; sys.exit(periods("design.json") != periods("sp/design.json"))' \
	  || { echo "prove-withdrawn-sp: clock periods differ from the base's"; exit 1; }
	@failed=""; \
	echo "prove-withdrawn-sp: return latency on the single-port tree"; \
	(cd formal && sby -f -d ../$(FORMAL_SP)/return_latency return_latency_sp.sby > /dev/null); \
	echo "  $$(cat $(FORMAL_SP)/return_latency/status)"; \
	grep -q '^PASS' $(FORMAL_SP)/return_latency/status || failed="$$failed return_latency"; \
	if [ -n "$$failed" ]; then echo "prove-withdrawn-sp: FAIL in$$failed"; exit 1; fi; \
	echo "prove-withdrawn-sp: the miter runs of prove-withdrawn apply unchanged, with the same port and a reg_clk of exactly six core periods"

# Testbench checks of the block, for CI
sp-function:
	signoff run signoff/bloedite_pkt_sp.toml --only lock,design,bench --out build/signoff/sp_function -j 4

# Views of the block's single-port SRAM
SP_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SP_SRAM_SLOW_LIB = $(SRAM_VIEWS)/lib/$(SP_SRAM)_slow_1p08V_125C.lib
SP_SRAM_FAST_LIB = $(SRAM_VIEWS)/lib/$(SP_SRAM)_fast_1p32V_m55C.lib
SP_SRAM_TYP_LIB = $(SRAM_VIEWS)/lib/$(SP_SRAM)_typ_1p20V_25C.lib
SP_SRAM_LEF = $(SRAM_VIEWS)/lef/$(SP_SRAM).lef

# Synthesis with the derivative's settings and constraints
SP_FLOW_BUILD = $(SP_BUILD)/flow
SP_RESULTS = $(SP_FLOW_BUILD)/results/ihp-sg13g2/bloedite_pkt/sp
SP_REPORTS = $(SP_FLOW_BUILD)/reports/ihp-sg13g2/bloedite_pkt/sp
SP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("sp/design.json"))["files"]))')

.PHONY: sp-synth

SP_SYNTH_INPUTS = $(SP_RTL) sp/design.json constraints/environment.sdc constraints/crossings.sdc constraints/lp/synth.sdc \
  tools/synth_lp.tcl

$(SP_BUILD)/synth.inputs: FORCE
	$(call stamp,$(SP_SYNTH_INPUTS),N_LANES=$(N_LANES) LP_MIN_BITS=$(LP_MIN_BITS) LP_MAX_BITS=$(LP_MAX_BITS) SP_SRAM=$(SP_SRAM))

$(SP_BUILD)/synth/netlist.v: $(SP_BUILD)/synth.inputs
	mkdir -p $(SP_BUILD)/synth
	SRAM_SLOW_LIB=$(SP_SRAM_SLOW_LIB) SRAM_LEF=$(SP_SRAM_LEF) \
	  $(SYNTHESIZE_LP) $(SP_BUILD)/synth $(N_LANES) $(LP_MIN_BITS) $(LP_MAX_BITS) $(SP_RTL) 2>&1 \
	  | tee $(SP_BUILD)/synth.log; exit $${PIPESTATUS[0]}
	mkdir -p $(SP_RESULTS)
	rm -f $(SP_RESULTS)/1_synth.odb $(SP_RESULTS)/1_synth.sdc
	cp $(SP_BUILD)/synth/netlist.v $(SP_RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(SP_RESULTS)/1_2_yosys.sdc

sp-synth: $(SP_BUILD)/synth/netlist.v

# Every step of the block reads the single-port SRAM's views
sp-%: export SRAM_SLOW_LIB = $(SP_SRAM_SLOW_LIB)
sp-%: export SRAM_LEF = $(SP_SRAM_LEF)
SP_CLOCK_LIBS = CLOCK_SLOW_LIBS="$(STDCELL_SLOW_LIB) $(SP_SRAM_SLOW_LIB)" \
  CLOCK_FAST_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SP_SRAM_FAST_LIB)" CLOCK_SDC=constraints/func.sdc

# Layout of the block: the derivative's flow with the single-port floorplan
SP_HOOKS = $(LP_HOOKS) flow/sp/pins.tcl flow/sp/macro_place.tcl flow/sp/rows.tcl flow/sp/pdn.tcl \
  flow/sp/pre_global_route.tcl
SP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/sp/config.mk \
  WORK_HOME=$(SP_FLOW_BUILD) SYNTH_NETLIST_FILES=$(SP_BUILD)/synth/netlist.v \
  -o $(SP_RESULTS)/1_2_yosys.v -o $(SP_RESULTS)/1_2_yosys.sdc $(addprefix -o $(CURDIR)/,$(SP_HOOKS))

SP_FLOORPLAN_INPUTS = $(LP_FLOORPLAN_INPUTS) flow/sp/config.mk flow/sp/settings.tcl flow/sp/pins.tcl \
  flow/sp/macro_place.tcl flow/sp/macro_check.tcl flow/sp/rows.tcl flow/sp/regions.tcl flow/sp/pdn.tcl
SP_PLACE_INPUTS = $(LP_PLACE_INPUTS) flow/sp/post_global_place.tcl flow/sp/spares.tcl
SP_CTS_INPUTS = $(LP_CTS_INPUTS)
SP_ROUTE_INPUTS = $(LP_ROUTE_INPUTS) flow/sp/pre_global_route.tcl flow/sp/sram_antennas.tcl

.PHONY: sp-floorplan sp-place sp-cts sp-route sp-final

$(SP_RESULTS)/floorplan.inputs: FORCE
	$(call stamp,$(SP_FLOORPLAN_INPUTS),,$(SP_RESULTS)/2_* $(SP_RESULTS)/3_*)

$(SP_RESULTS)/place.inputs: FORCE
	$(call stamp,$(SP_PLACE_INPUTS),,$(SP_RESULTS)/3_3_* $(SP_RESULTS)/3_4_* $(SP_RESULTS)/3_5_* $(SP_RESULTS)/3_place*)

$(SP_RESULTS)/cts.inputs: FORCE
	$(call stamp,$(SP_CTS_INPUTS),,$(SP_RESULTS)/4_* $(SP_RESULTS)/5_* $(SP_RESULTS)/6_*)

$(SP_RESULTS)/route.inputs: FORCE
	$(call stamp,$(SP_ROUTE_INPUTS),,$(SP_RESULTS)/5_* $(SP_RESULTS)/6_*)

sp-floorplan: sp-synth $(SP_RESULTS)/floorplan.inputs
	$(SP_FLOW) floorplan
	CHECK_DB=$(SP_RESULTS)/2_floorplan.odb CHECK_SDC=constraints/flow.sdc $(LAYOUT_SCRIPT) flow/check_constraints.tcl
	STAGE_DB=$(SP_RESULTS)/2_floorplan.odb STAGE_DEF=$(SP_RESULTS)/2_floorplan.def $(LAYOUT_SCRIPT) flow/write_def.tcl

sp-place: sp-floorplan $(SP_RESULTS)/place.inputs
	$(SP_FLOW) place
	CHECK_DB=$(SP_RESULTS)/3_place.odb CHECK_SDC=constraints/flow.sdc $(LAYOUT_SCRIPT) flow/check_constraints.tcl
	STAGE_DB=$(SP_RESULTS)/3_3_place_gp.odb STAGE_DEF=$(SP_RESULTS)/3_3_place_gp.def $(LAYOUT_SCRIPT) flow/write_def.tcl
	STAGE_DB=$(SP_RESULTS)/3_place.odb STAGE_DEF=$(SP_RESULTS)/3_place.def $(LAYOUT_SCRIPT) flow/write_def.tcl
	for mode in func shift; do \
	  STAGE_DB=$(SP_RESULTS)/3_place.odb TIMING_SDC=constraints/$$mode.sdc TIMING_REPORT=$(SP_REPORTS)/3_place_$$mode.rpt \
	    $(LAYOUT_SCRIPT) flow/report_timing.tcl || exit 1; \
	done

sp-cts: sp-place $(SP_RESULTS)/cts.inputs
	$(SP_FLOW) cts
	STAGE_DB=$(SP_RESULTS)/4_cts.odb STAGE_DEF=$(SP_RESULTS)/4_cts.def $(LAYOUT_SCRIPT) flow/write_def.tcl
	for mode in func shift; do \
	  STAGE_DB=$(SP_RESULTS)/4_cts.odb TIMING_SDC=constraints/$$mode.sdc TIMING_REPORT=$(SP_REPORTS)/4_cts_$$mode.rpt \
	    $(LAYOUT_SCRIPT) flow/report_timing.tcl || exit 1; \
	done
	-$(MAKE) --no-print-directory check-clock CLOCK_DB=$(SP_RESULTS)/4_cts.odb CLOCK_REPORT=$(SP_REPORTS)/4_clock.rpt $(SP_CLOCK_LIBS)

sp-route: sp-cts $(SP_RESULTS)/route.inputs
	$(SP_FLOW) route
	STAGE_DB=$(SP_RESULTS)/5_route.odb STAGE_DEF=$(SP_RESULTS)/5_route.def $(LAYOUT_SCRIPT) flow/write_def.tcl

sp-final: sp-route
	$(SP_FLOW) finish
	$(MAKE) --no-print-directory check-clock CLOCK_DB=$(SP_RESULTS)/6_final.odb CLOCK_REPORT=$(SP_REPORTS)/6_clock.rpt $(SP_CLOCK_LIBS)
	$(MAKE) --no-print-directory sp-check-layout SP_LAYOUT_DEF=$(SP_RESULTS)/6_final.def

SP_LAYOUT_DEF ?= $(SP_RESULTS)/3_place.def
.PHONY: sp-check-layout
sp-check-layout:
	python3 scripts/check_layout.py --def $(SP_LAYOUT_DEF) --start-def $(SP_RESULTS)/2_floorplan.def \
	  --config flow/sp/config.mk --sram $(SP_SRAM)

# Failing or near setup paths of the block's placement at the slow corner,
# grouped by unit and by start and end
SP_PATH_DB ?= $(SP_RESULTS)/3_place.odb
SP_PATH_REPORT ?= $(SP_REPORTS)/3_place_path_groups$(if $(PATH_SLACK_MAX),_$(PATH_SLACK_MAX)).rpt
.PHONY: sp-path-groups
sp-path-groups:
	STAGE_DB=$(SP_PATH_DB) TIMING_SDC=constraints/func.sdc PATH_REPORT=$(SP_PATH_REPORT) \
	  $(LAYOUT_SCRIPT) scripts/path_groups.tcl
	cat $(SP_PATH_REPORT)

.PHONY: sp-check-clock sp-check-scan sp-check-reset sp-equivalence sp-early sp-spare-cover sp-gating-report
.PHONY: sp-power-breakdown

sp-check-clock:
	$(MAKE) --no-print-directory check-clock CLOCK_DB=$(SP_RESULTS)/6_final.odb CLOCK_REPORT=$(SP_REPORTS)/6_clock.rpt \
	  $(SP_CLOCK_LIBS)

sp-check-scan:
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(SP_RESULTS)/6_final.v

sp-check-reset:
	$(MAKE) --no-print-directory check-reset RESET_NETLIST=$(SP_RESULTS)/6_final.v RESET_DESIGN=sp/design.json

# Equivalence of the final netlist with the block's RTL through the gates
# (SP_EQ_DB=.../3_place.odb proves the placed netlist)
SP_EQ_DB ?= $(SP_RESULTS)/6_final.odb
sp-equivalence:
	$(EQUIVALENCE_SP)

# Early sign-off on the block's placement
sp-early:
	signoff run signoff/bloedite_pkt_sp.toml --early $(SP_RESULTS)/3_place.def

# Free spares near each lane's running-mean enable and near the framer
sp-spare-cover:
	python3 scripts/spare_cover.py --def $(SP_RESULTS)/6_final.def --output $(SP_REPORTS)/spare_cover.rpt

# Clock-gating setup slack of every gate, on the extracted layout at the slow corner
sp-gating-report:
	GATING_DB=$(SP_RESULTS)/6_final.odb GATING_SPEF=$(SP_RESULTS)/6_final.spef GATING_SDC=constraints/func.sdc \
	  $(LAYOUT_SCRIPT) scripts/gating_report.tcl

SIGNOFF_SP_OUT = build/signoff/bloedite_pkt_sp

sp-power-breakdown:
	python3 scripts/power_breakdown.py --instances $(SIGNOFF_SP_OUT)/power/instances.tsv --def $(SP_RESULTS)/6_final.def

# Whole sign-off of the block: its sources, the layout to GDS, the sign-off
# command and the project's checks. Every step runs even when an earlier one
# fails.
SP_SIGNOFF_STEPS = sp-source sp-final sp-signoff-run sp-check-layout sp-check-clock sp-gating-report sp-check-scan \
  sp-check-reset sp-spare-cover sp-power-breakdown sp-equivalence check-stamps

.PHONY: sp-signoff sp-signoff-run
sp-signoff-run:
	signoff run signoff/bloedite_pkt_sp.toml --out $(SIGNOFF_SP_OUT) -j 8 $(if $(filter 1,$(RECORD)),--record)

sp-signoff:
	@failed=""; \
	for step in $(SP_SIGNOFF_STEPS); do \
	  echo "sp-signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step SP_LAYOUT_DEF=$(SP_RESULTS)/6_final.def || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "sp-signoff: FAIL in$$failed"; exit 1; fi; \
	echo "sp-signoff: every step passed"

# Pictures of the block's placed and routed layouts for the documents
.PHONY: sp-image sp-place-image
sp-image:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(SP_RESULTS)/6_final.def IMAGE_WIDTH=800 IMAGE_PNG=doc/images/layout_sp.png \
	  openroad -no_init -exit scripts/layout_image.tcl

sp-place-image:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(SP_RESULTS)/3_place.def IMAGE_WIDTH=1200 IMAGE_PNG=doc/images/layout_sp_place.png \
	  openroad -no_init -exit scripts/layout_image.tcl

# Global route of the block's placement, its overflow and congestion map
.PHONY: sp-congestion
sp-congestion:
	QT_QPA_PLATFORM=offscreen CONGESTION_DEF=$(SP_RESULTS)/3_place.def CONGESTION_SRAM=$(SP_SRAM) \
	  CONGESTION_REPORT=$(SP_REPORTS)/3_place_congestion.rpt CONGESTION_CSV=$(SP_REPORTS)/3_place_congestion.csv IMAGE_WIDTH=1200 IMAGE_PNG=doc/images/congestion_sp_place.png \
	  $(ROUTING_LAYERS) openroad -no_init -gui scripts/congestion_map.tcl 2>&1 | tee $(SP_REPORTS)/3_place_congestion.log

# The block's views alone, each corner with the single-port SRAM's own Liberty
.PHONY: sp-views
sp-views: TYPICAL_VIEW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SP_SRAM_TYP_LIB)
sp-views: FAST_VIEW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SP_SRAM_FAST_LIB)
sp-views:
	$(call require_views_input,$(addprefix $(SP_RESULTS)/6_final.,odb v def gds),sp-final)
	$(call require_views_input,$(SIGNOFF_SP_OUT)/report.json,sp-signoff-run)
	rm -rf $(VIEWS)/sp
	$(call revision_views,sp,$(SP_RESULTS),$(SIGNOFF_SP_OUT))
	$(call views_manifest,sp)
	ls -l $(VIEWS)/sp
