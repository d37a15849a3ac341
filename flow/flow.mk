LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(LAYOUT_ROOT)/tools/layout.mk

LAYOUT_WORK    = $(LAYOUT_ROOT)/build/layout
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/tone_engine/base

# The platform sets DONT_USE_CELLS itself, so the flow's list goes on the command
# line. DFFHQx4 and DFFLQx4 have no scan twin, and scan flops and clock gates
# stay free for resizing.
LAYOUT_SETTINGS = DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/config.mk WORK_HOME=$(LAYOUT_WORK) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*'

# The netlist and SDC from synthesis count as old, so that a later call does not
# rebuild every stage from them.
LAYOUT_MAKE = $(LAYOUT_FLOW) -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place cts global-route route final check-place check-floorplan placement-image

floorplan:
	$(LAYOUT_FLOW) synth
	$(LAYOUT_MAKE) do-floorplan

place:
	$(LAYOUT_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(LAYOUT_MAKE) 3_place.odb.def

cts:
	$(LAYOUT_MAKE) do-cts

global-route:
	$(LAYOUT_MAKE) do-5_1_grt

route:
	$(LAYOUT_MAKE) do-route

final:
	$(LAYOUT_MAKE) do-finish do-gds

# CHECKS

# Every mode's constraints are read on the placed design, each in a session of
# its own.
CHECK_SDC_FILES = $(LAYOUT_ROOT)/constraints/tone_engine_func.sdc \
  $(LAYOUT_ROOT)/constraints/tone_engine_shift.sdc

check-place:
	status=0; \
	for sdc in $(CHECK_SDC_FILES); do \
	  $(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/check_constraints.tcl \
	    CHECK_SDC_FILE=$$sdc RUN_LOG_NAME_STEM=check_constraints_$$(basename $$sdc .sdc) || status=1; \
	done; \
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place || status=1; \
	exit $$status

check-floorplan:
	$(LAYOUT_MAKE) 3_place.odb.def
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# PICTURES

# OpenROAD draws the picture offscreen, because the build that runs the layout
# stages has no drawing.
IMAGE_EXE   ?= openroad
IMAGE_WIDTH ?= 800

placement-image:
	$(LAYOUT_MAKE) 3_place.odb.def
	QT_QPA_PLATFORM=offscreen $(LAYOUT_MAKE) run OPENROAD_EXE=$(IMAGE_EXE) \
	  RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/placement_image.tcl RUN_LOG_NAME_STEM=placement_image \
	  IMAGE_FILE=$(LAYOUT_WORK)/placement_full.png
	convert $(LAYOUT_WORK)/placement_full.png -filter Box -resize $(IMAGE_WIDTH)x $(LAYOUT_WORK)/placement.png
