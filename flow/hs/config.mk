# Bloedite-PKT 150 MHz speed grade layout settings

# Start from the derivative's settings, then change what the grade needs
HS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(HS_DIR)/../lp/config.mk

export FLOW_VARIANT = hs
export SYNTH_NETLIST_FILES = build/hs/synth/netlist.v

# Outline frozen at the block's RTL freeze (die width and height, um)
export FROZEN_DIE = 3059.36 1222.04

# Constraints at 6.666 ns
export SDC_FILE = constraints/hs/flow.sdc
export LAYOUT_SDC = $(abspath $(HS_DIR)/../../constraints/hs/flow.sdc)
