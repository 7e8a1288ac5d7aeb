# Tool commands for synthesis, layout and equivalence

# Views that synthesis and the checks read
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export STDCELL_SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_SLOW_LIB = $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM_LEF = $(SRAM_VIEWS)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
export SYNTH_THREADS ?= 4

# Synthesis: output folder, lane count, RTL files
SYNTHESIZE = gatesyn tools/synth.tcl

# The layout flow runs OpenROAD-flow-scripts on this executable
export OPENROAD_EXE = /usr/local/bin/laypnr
LAYOUT_SCRIPT = $(OPENROAD_EXE) -no_init -threads $(SYNTH_THREADS) -exit

# Equivalence of the placed netlist with the RTL, in the real folder below build/
# since the checker refuses paths through links
EQ_DIR = $(realpath build)/flow/eqcheck
define EQUIVALENCE
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/ref $(EQ_DIR)/net
	gatesyn ref --top bloedite_pkt --lib $(STDCELL_SLOW_LIB) --lib $(SRAM_SLOW_LIB) \
	  --remove-port scan_out -o $(EQ_DIR)/ref/ref.v $(RTL) 2>&1 | tee $(EQ_DIR)/ref.log
	cp -r build/flow/synth/stages $(EQ_DIR)/stages
	EQ_NETLIST=$(EQ_DIR)/net/net.v EQ_DB=$(RESULTS)/3_place.odb $(LAYOUT_SCRIPT) tools/eqcheck_netlist.tcl
	sed -e 's|@LIBS@|$(STDCELL_SLOW_LIB), $(SRAM_SLOW_LIB)|' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml 2>&1 | tee eqcheck.log; exit $${PIPESTATUS[0]}
endef

# Simulation of the scan shift and reset benches: file list, top module, plusargs
SIMULATE = tools/simulate.sh

# Synthesis of the low-power derivative: output folder, lane count, smallest
# and largest bank behind one inferred gate, RTL files
SYNTHESIZE_LP = gatesyn tools/synth_lp.tcl

# Equivalence of the derivative's placed netlist with its RTL, through the
# inferred gates, with the hints that its synthesis wrote
LP_EQ_DIR = $(realpath build)/lp/eqcheck
define EQUIVALENCE_LP
	rm -rf $(LP_EQ_DIR) && mkdir -p $(LP_EQ_DIR)/ref $(LP_EQ_DIR)/net
	gatesyn ref --top bloedite_pkt --lib $(STDCELL_SLOW_LIB) --lib $(SRAM_SLOW_LIB) \
	  --remove-port scan_out -o $(LP_EQ_DIR)/ref/ref.v $(LP_RTL) 2>&1 | tee $(LP_EQ_DIR)/ref.log
	cp -r build/lp/synth/hints $(LP_EQ_DIR)/stages
	EQ_NETLIST=$(LP_EQ_DIR)/net/net.v EQ_DB=$(LP_RESULTS)/3_place.odb $(LAYOUT_SCRIPT) tools/eqcheck_netlist.tcl
	sed -e 's|@LIBS@|$(STDCELL_SLOW_LIB), $(SRAM_SLOW_LIB)|' tools/eqcheck_lp.yaml > $(LP_EQ_DIR)/job.yaml
	cd $(LP_EQ_DIR) && eqcheck --config job.yaml 2>&1 | tee eqcheck.log; exit $${PIPESTATUS[0]}
endef

# Equivalence of the C revision's final netlist with its RTL, through the
# inferred gates, with the hints that the synthesis of the C RTL wrote
LP_C_EQ_DIR = $(realpath build)/lp_c/eqcheck
define EQUIVALENCE_LP_C
	rm -rf $(LP_C_EQ_DIR) && mkdir -p $(LP_C_EQ_DIR)/ref $(LP_C_EQ_DIR)/net
	gatesyn ref --top bloedite_pkt --lib $(STDCELL_SLOW_LIB) --lib $(SRAM_SLOW_LIB) \
	  --remove-port scan_out -o $(LP_C_EQ_DIR)/ref/ref.v $(LP_C_RTL) 2>&1 | tee $(LP_C_EQ_DIR)/ref.log
	cp -r build/lp_c/synth/hints $(LP_C_EQ_DIR)/stages
	EQ_NETLIST=$(LP_C_EQ_DIR)/net/net.v EQ_DB=$(LP_C_RESULTS)/6_final.odb $(LAYOUT_SCRIPT) tools/eqcheck_netlist.tcl
	sed -e 's|@LIBS@|$(STDCELL_SLOW_LIB), $(SRAM_SLOW_LIB)|' tools/eqcheck_lp.yaml > $(LP_C_EQ_DIR)/job.yaml
	cd $(LP_C_EQ_DIR) && eqcheck --config job.yaml 2>&1 | tee eqcheck.log; exit $${PIPESTATUS[0]}
endef

# Synthesis of the 150 MHz speed grade: output folder, lane count, smallest
# and largest bank behind one inferred gate, constraints, RTL files
SYNTHESIZE_HS = gatesyn tools/synth_hs.tcl

# Equivalence of the speed grade's final netlist with its RTL, through the
# inferred gates, with the hints that its synthesis wrote
HS_EQ_DIR = $(realpath build)/hs/eqcheck
define EQUIVALENCE_HS
	rm -rf $(HS_EQ_DIR) && mkdir -p $(HS_EQ_DIR)/ref $(HS_EQ_DIR)/net
	gatesyn ref --top bloedite_pkt --lib $(STDCELL_SLOW_LIB) --lib $(SRAM_SLOW_LIB) \
	  --remove-port scan_out -o $(HS_EQ_DIR)/ref/ref.v $(HS_RTL) 2>&1 | tee $(HS_EQ_DIR)/ref.log
	cp -r build/hs/synth/hints $(HS_EQ_DIR)/stages
	EQ_NETLIST=$(HS_EQ_DIR)/net/net.v EQ_DB=$(HS_EQ_DB) $(LAYOUT_SCRIPT) tools/eqcheck_netlist.tcl
	sed -e 's|@LIBS@|$(STDCELL_SLOW_LIB), $(SRAM_SLOW_LIB)|' tools/eqcheck_lp.yaml > $(HS_EQ_DIR)/job.yaml
	cd $(HS_EQ_DIR) && eqcheck --config job.yaml 2>&1 | tee eqcheck.log; exit $${PIPESTATUS[0]}
endef

# Equivalence of the speed grade's changed modules with the B revision's
# (tools/hs_eq_modules.sh, on the trees that eco-b-source and hs-source write)
EQUIVALENCE_HS_MODULES = tools/hs_eq_modules.sh

# Equivalence of the single-port derivative's final netlist with its RTL,
# through the inferred gates, with the hints that its synthesis wrote
SP_EQ_DIR = $(realpath build)/sp/eqcheck
define EQUIVALENCE_SP
	rm -rf $(SP_EQ_DIR) && mkdir -p $(SP_EQ_DIR)/ref $(SP_EQ_DIR)/net
	gatesyn ref --top bloedite_pkt --lib $(STDCELL_SLOW_LIB) --lib $(SRAM_SLOW_LIB) \
	  --remove-port scan_out -o $(SP_EQ_DIR)/ref/ref.v $(SP_RTL) 2>&1 | tee $(SP_EQ_DIR)/ref.log
	cp -r build/sp/synth/hints $(SP_EQ_DIR)/stages
	EQ_NETLIST=$(SP_EQ_DIR)/net/net.v EQ_DB=$(SP_EQ_DB) $(LAYOUT_SCRIPT) tools/eqcheck_netlist.tcl
	sed -e 's|@LIBS@|$(STDCELL_SLOW_LIB), $(SRAM_SLOW_LIB)|' tools/eqcheck_lp.yaml > $(SP_EQ_DIR)/job.yaml
	cd $(SP_EQ_DIR) && eqcheck --config job.yaml 2>&1 | tee eqcheck.log; exit $${PIPESTATUS[0]}
endef

# Equivalence of the single-port derivative's west end with the B revision's
# (tools/sp_eq_modules.sh, on the trees that eco-b-source and sp-source write)
EQUIVALENCE_SP_MODULES = tools/sp_eq_modules.sh
