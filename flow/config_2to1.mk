# THE 2:1 DERIVATIVE

# tone_engine_2to1 is block revision 2 laid out anew in the parent's 2:1 slot,
# with spare cells. It takes revision 2's synthesis (release 1.0's settings at
# 941 ps) and release 1.0's flow settings. Its differences are the outline,
# the macro arrangement, the band that the clock feeder ends in, and the
# spare cells.

DERIVATIVE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export SYNTH_NETLIST_FILES = $(DERIVATIVE_DIR)/../build/eco1/synth/tone_engine.v

include $(DERIVATIVE_DIR)/config.mk

# OUTLINE

# The slot: die 204.768 x 103.680 um, core 200.448 x 99.360 um with 2.16 um
# margins, on the floorplan's 0.432 um and 2.16 um steps. The floorplan script
# only reports the utilization that follows.
export DIE_AREA  = 0 0 204.768 103.680
export CORE_AREA = 2.16 2.16 202.608 101.520
export CORE_TARGET_ASPECT = 2

# The floorplan check holds the derivative's arrangement and the slot's
# exact width and height.
export FLOORPLAN_KIND = 2to1
export FLOORPLAN_DIE  = 204.768 103.680
export FLOORPLAN_CORE = 200.448 99.360

# MACROS

# Four mirrored LUT pairs round a middle band, the histogram pair at the north
# edge west of them.
export MACRO_PLACEMENT_TCL = $(DERIVATIVE_DIR)/macros_2to1.tcl
export MACRO_CLUSTER_WEST  = 0.21

# PINS AND SPARE CELLS

# Once the grid is built, the pins are placed, so that CI judges the
# floorplan with them, and the spare cells are placed and fixed before global
# placement, so that the spare flops are stitched and clocked with the others.
export POST_PDN_TCL = $(DERIVATIVE_DIR)/floorplan_2to1.tcl
export FLOORPLAN_PIN_LAYER = M4
export SPARE_PITCH  = 25.0
