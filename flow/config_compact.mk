# THE COMPACT STRIP

# tone_engine_compact is tone_engine_lp's netlist in the parent's shorter
# slot. It keeps the power recovery's settings, clock gates, height and pin
# edges; the outline, the macro channels and the placement density are its
# own.

COMPACT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(COMPACT_DIR)/config_lp.mk

# OUTLINE

# Die 266.544 x 73.440 um (617 steps of 0.432 um), core 262.224 x 69.120 um
# with the 2.16 um margins. The east edge stands 23.328 um west of release
# 1.0's, and the west edge, the height and the rows stay.
export DIE_AREA  = 0 0 266.544 73.440
export CORE_AREA = 2.16 2.16 264.384 71.280

# The floorplan check holds the slot to the database unit, the start to the
# strip's own utilization and the channels to its own range.
export FLOORPLAN_DIE  = 266.544 73.440
export FLOORPLAN_CORE = 262.224 69.120
export CORE_TARGET_UTILIZATION = 59
export CORE_TARGET_ASPECT      = 3.63
export FLOORPLAN_UTILIZATION_TOLERANCE = 3
export FLOORPLAN_CHANNEL_RANGE = 8 11

# West pins stay where run 66 put them, and east pins keep run 66's y on the
# new east edge.
export FLOORPLAN_PIN_REFERENCE = $(COMPACT_DIR)/pins_run66.txt

# MACROS

# Each pair's channel carries every net with a pin in it, tied ones included:
# about 345 for a LUT pair. 10.216 um is what release 1.0's rule gives.
export MACRO_CHANNEL = 10.216

# PLACEMENT

# The cells fill about 63% of the placeable area at the start, above release
# 1.0's fixed 0.62, so the density is set from the lower bound with release
# 1.0's headroom over its own (0.62 against 0.557).
export PLACE_DENSITY_LB_ADDON = 0.12

# CLOCK TREE AND REPAIR

# The count loop's setup repairs aim 40 ps above the clock's 30 ps of
# uncertainty, since run 66 left the loop at +22.8 ps on the global route,
# where the repairs had stopped.
export LOOP_SETUP_UNCERTAINTY = 70

# ROUTED ECO

# The ECO pads hold to 11.5 ps on extracted wires, for run 66's +7.3 ps at
# sign-off rather than release 1.0's +10. At release 1.0's 13.5 ps it padded
# 2,211 ends, nearly all register-file copies from a knot's shadow register
# to the curve's active one, and the layout held 2,845 hold cells against run
# 66's 2,492.
export ECO_HOLD_MARGIN = 11.5

# Setup is taken to 55 ps there, not release 1.0's 50, because with the
# lower hold margin the layout signed off 0.1 ps under run 66's +55.3 ps.
export ECO_SETUP_MARGIN = 55

# TRIALS

# The floorplans judged at global route, each rebuilt with COMPACT_TRIAL in a
# folder of its own. A layout that builds on this one names its own trials,
# and sets COMPACT_STRIP_TRIAL empty.
COMPACT_STRIP_TRIAL ?= $(COMPACT_TRIAL)
ifeq ($(COMPACT_STRIP_TRIAL),1)
export LOOP_SETUP_UNCERTAINTY =
endif
ifneq ($(filter 2 3,$(COMPACT_STRIP_TRIAL)),)
export MACRO_CHANNEL        = 8.056
export MACRO_SHARED_TIES    = 1
export MACRO_INPUT_BRANCHES = BUFx2_ASAP7_75t_L
endif
ifneq ($(filter 3 5,$(COMPACT_STRIP_TRIAL)),)
export CROSSBAR_REGION = 24 8.1
endif
ifeq ($(COMPACT_STRIP_TRIAL),5)
export MACRO_SHARED_TIES = 1
endif

# Run 72 is the kept floorplan with release 1.0's routed ECO margins, hold
# 13.5 ps and setup 50 ps, which the hold recovery takes as its baseline.
ifeq ($(COMPACT_STRIP_TRIAL),72)
export ECO_HOLD_MARGIN  =
export ECO_SETUP_MARGIN =
endif
