# Bloedite-PKT low-power derivative layout settings

# Start from the base revision's settings, then change what the derivative needs
LP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LP_DIR)/../config.mk
FLOW_DIR := $(abspath $(LP_DIR)/..)

export FLOW_VARIANT = lp
export SYNTH_NETLIST_FILES = build/lp/synth/netlist.v

# Floorplan: one inferred gate to a bank, test enables on scan_en, always
# enabled second gates, then the outline from the netlist
export PRE_FLOORPLAN_TCL = $(LP_DIR)/pre_floorplan.tcl

# Outline frozen at the block's RTL freeze (die width and height, um)
export FROZEN_DIE = 3056.48 1222.04

# Placement: spares and chains as in the base revision, spare flip-flops on ungated leaves
export POST_GLOBAL_PLACE_TCL = $(LP_DIR)/post_global_place.tcl

# Clock tree: the base trunk, copies of the gates by patch, hand-built trees
# below every gate, and pads that balance the second gates at their flip-flops
export PRE_CTS_TCL = $(LP_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(LP_DIR)/post_cts.tcl
