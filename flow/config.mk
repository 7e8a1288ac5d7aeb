# Bloedite-PKT layout settings

export DESIGN_NAME = bloedite_pkt
export DESIGN_NICKNAME = bloedite_pkt
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT ?= base

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist

# Inputs: the synthesized netlist and the layout constraints
export SDC_FILE = constraints/flow.sdc
export SYNTH_NETLIST_FILES ?= build/flow/synth/netlist.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Views of the buffer SRAM
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# Corners: setup at slow, hold at fast
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Run on eight threads; results repeat exactly only at a fixed count
export NUM_CORES ?= 8

# Floorplan: outline from the netlist, pins by edge, scan flip-flops
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Drop the buffers of synthesis at the floorplan; timing-driven placement
# builds its own, and no cell is sized before the outline is measured
export REMOVE_ABC_BUFFERS = 1

# Tracks on the cells' grid, so that pins line up with them
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl

# Macros, rows and power grid
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macro_check.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# Routing layers: signals on Metal2 to Metal5, TopMetal1 for the straps
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement: timing-driven, spares and chains after global placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl

# Clock tree: own trunk and taps, leaf trees by the tree builder, then repair
# against the port budgets that the built tree gives
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export LAYOUT_SDC = $(abspath $(FLOW_DIR)/../constraints/flow.sdc)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.1

# Routing: layer reserves and SRAM antenna diodes ahead of global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl

# Fill without decap cells, whose Metal1 breaks the kit's spacing rule
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
