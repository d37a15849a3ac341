# THE COMPACT STRIP'S SECOND LAYOUT

# tone_engine_compact_b is the compact strip's netlist, slot, floorplan,
# macro row, channels, pins, power grid and placement density once more,
# with a new placement and clock tree: the register file's copy groups hang
# under one branch each, and the routed ECO pads hold to release 1.0's
# margin. Every setting here is read by this layout alone.

COMPACT_B_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The compact strip's floorplan trials are not this layout's: its own tree
# trials take COMPACT_TRIAL, below.
COMPACT_B_TRIAL := $(COMPACT_TRIAL)
override COMPACT_TRIAL :=

include $(COMPACT_B_DIR)/config_compact.mk

# CLOCK TREE

# A buffer per copy group, kept by the tree builder, above a curve's 65 knot
# shadow gates and its active gate, the matrix's and the window's
# (flow/register_file_branches.tcl). A branch drives a tree of its own below
# it, as the feeder's last buffer does.
export REGISTER_FILE_BRANCH_CELL = BUFx12f_ASAP7_75t_L

# Each curve's active gate is copied once for each further five knots, so
# that a gate drives 50 active flops near their shadows, not 650 through two
# levels of buffers (flow/register_file_branches.tcl). The copies stand on the
# free-running clock, so they take the small gate, whose clock pin is a third
# of ICGx8DC's (2.3 against 6.2 fF).
export REGISTER_FILE_ACTIVE_CLONES = 5
export REGISTER_FILE_CLONE_CELL    = ICGx4_ASAP7_75t_L

# ROUTED ECO

# Release 1.0's 13.5 ps of hold on extracted wires, and setup to the compact
# strip's 55 ps.
export ECO_HOLD_MARGIN  = 13.5
export ECO_SETUP_MARGIN = 55

# The hold repair keeps 50 ps of setup, and the count registers keep the
# loop's target through both repairs, because hold padding on the SRAM write
# data once put 151 ps of delay cells on a count register's output.
export ECO_HOLD_SETUP_MARGIN = 50
export ECO_LOOP_TARGET       = 1

# Sign-off read the SRAM inputs behind gated clocks up to 4.9 ps worse than
# the flow's extraction on run 74 (ends under 20 ps), so the hold repair
# takes 15 ps of uncertainty at those clock pins, 5 over the clock's 10.
export ECO_MACRO_HOLD_UNCERTAINTY = 15

# Sizing the delay cells on the SRAM address nets up for slew took their
# delay back and left two ends at 6.2 ps in trial 3, so the hold repair runs
# again after each such sizing, three times at most.
export ECO_HOLD_ROUNDS = 3

# TRIALS

# The trees judged at global route, each rebuilt with COMPACT_TRIAL in a
# folder of its own. Trial 1: the branches alone.
ifeq ($(COMPACT_B_TRIAL),1)
export REGISTER_FILE_ACTIVE_CLONES =
export REGISTER_FILE_CLONE_CELL    =
endif

# Trial 2: the copies as ICGx8DC.
ifeq ($(COMPACT_B_TRIAL),2)
export REGISTER_FILE_CLONE_CELL = ICGx8DC_ASAP7_75t_L
endif

# Trial 3: the kept tree, routed with one hold repair in the ECO.
ifeq ($(COMPACT_B_TRIAL),3)
export ECO_HOLD_ROUNDS =
endif
