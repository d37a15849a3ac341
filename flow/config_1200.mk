# SPEED GRADE 1200

# The 833 ps grade of the block: release 1.0's flow settings, with the grade's
# netlist and constraints, and release 1.0's outline, so that the grade drops
# into the same place in its parent. The pins follow from the outline.

GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export SYNTH_NETLIST_FILES = $(GRADE_DIR)/../build/1200/synth/tone_engine.v
export SDC_FILE            = $(GRADE_DIR)/../constraints/tone_engine_1200_func.sdc

include $(GRADE_DIR)/config.mk

# OUTLINE

# Release 1.0's die and core (289.872 x 73.440 um), which the floorplan script
# would otherwise size from the grade's netlist.
export DIE_AREA  = 0 0 289.872 73.440
export CORE_AREA = 2.16 2.16 287.712 71.280
