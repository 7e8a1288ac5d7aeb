# Bloedite-PKT single-port derivative layout settings

# Start from the derivative's settings, then change what the block needs
SP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SP_DIR)/../lp/config.mk

export FLOW_VARIANT = sp
export SYNTH_NETLIST_FILES = build/sp/synth/netlist.v

# Outline frozen at the block's RTL freeze (die width and height, um)
export FROZEN_DIE = 2815.52 1127.54

# One single-port SRAM a lane
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

# Floorplan: slices and pins, then each lane's macro at the north edge of its
# slice, back to back in pairs, and straps over every pin edge's VDD! pins
export FOOTPRINT_TCL = $(SP_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(SP_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(SP_DIR)/macro_check.tcl
export TAPCELL_TCL = $(SP_DIR)/rows.tcl
export PDN_TCL = $(SP_DIR)/pdn.tcl

# Placement: spares along the pin edges, then the derivative's spare clocks and chains
export POST_GLOBAL_PLACE_TCL = $(SP_DIR)/post_global_place.tcl

# Routing: layer reserves and antenna diodes at the single-port macros
export PRE_GLOBAL_ROUTE_TCL = $(SP_DIR)/pre_global_route.tcl
