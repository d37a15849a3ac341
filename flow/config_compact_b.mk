# THE COMPACT STRIP'S SECOND LAYOUT

# tone_engine_compact_b is the compact strip's netlist, slot, floorplan,
# macro row, channels, pins, power grid and placement density once more,
# with a new placement and clock tree: the register file's copy groups hang
# under one branch each, and the routed ECO pads hold to release 1.0's
# margin. Every setting here is read by this layout alone.

COMPACT_B_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The compact strip's floorplan trials are not this layout's: its own tree
# trials take COMPACT_TRIAL, below.
COMPACT_B_TRIAL     ?= $(COMPACT_TRIAL)
COMPACT_STRIP_TRIAL :=

include $(COMPACT_B_DIR)/config_compact.mk

# CLOCK TREE

# A buffer per copy group, kept by the tree builder, above a curve's 65 knot
# shadow gates and its active gate, the matrix's and the window's
# (flow/register_file_branches.tcl). A branch drives a tree of its own below
# it, as the feeder's last buffer does.
export REGISTER_FILE_BRANCH_CELL = BUFx12f_ASAP7_75t_L

# Each curve's active gate is copied once for each further 13 knots, so that
# a gate drives 130 active flops near their shadows through one level of
# buffers, not 650 through two. Five gates a curve, not 13 (a gate per five
# knots, runs 76 to 80): the repairs size every gate up to ICGx8DC (0.700
# um2), and 78 of them took 50.4 um2 of run 79's 57.5 um2 of clock cells
# over run 74's. The copies are given as the small gate, whose clock pin is a
# third of ICGx8DC's (2.3 against 6.2 fF).
export REGISTER_FILE_ACTIVE_CLONES = 13
export REGISTER_FILE_CLONE_CELL    = ICGx4_ASAP7_75t_L

# The copies' scan overrides take a buffer of their own per curve, the
# scan_en tree's leaf cell, since the tree's nets carry at most 16 loads.
export REGISTER_FILE_CLONE_SCAN_CELL = BUFx6f_ASAP7_75t_L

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

# Trial 2: the copies as ICGx8DC, their scan overrides on the gate's own
# scan_en net.
ifeq ($(COMPACT_B_TRIAL),2)
export REGISTER_FILE_CLONE_CELL      = ICGx8DC_ASAP7_75t_L
export REGISTER_FILE_CLONE_SCAN_CELL =
export REGISTER_FILE_CLONE_NETS_KEPT =
endif

# Trial 3: the kept tree with the scan overrides on the gate's own net,
# routed with one hold repair in the ECO (run 77), and again with three
# (COMPACT_TRIAL=4, run 78).
ifeq ($(COMPACT_B_TRIAL),3)
export REGISTER_FILE_CLONE_SCAN_CELL =
export REGISTER_FILE_CLONE_NETS_KEPT =
export ECO_HOLD_ROUNDS =
endif
ifeq ($(COMPACT_B_TRIAL),4)
export REGISTER_FILE_CLONE_SCAN_CELL =
export REGISTER_FILE_CLONE_NETS_KEPT =
endif

# Trials 2 to 6 copied the gates for each further five knots. Trial 5 put
# the scan overrides behind their own buffers (run 79), and trial 6 kept
# each gate's own net from the tree builder, so that it drove its 50 flops
# directly (run 80).
ifneq ($(filter 2 3 4 5 6,$(COMPACT_B_TRIAL)),)
export REGISTER_FILE_ACTIVE_CLONES = 5
endif
ifeq ($(COMPACT_B_TRIAL),6)
export REGISTER_FILE_CLONE_NETS_KEPT = 1
endif
