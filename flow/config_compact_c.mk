# THE COMPACT STRIP'S THIRD LAYOUT

# tone_engine_compact_c is the second layout's netlist, slot, floorplan,
# branches and routed ECO margins, with a leaner tree below each branch and a
# power recovery in the routed ECO. Every setting here is read by this
# layout alone.

COMPACT_C_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMPACT_C_TRIAL := $(COMPACT_TRIAL)
COMPACT_B_TRIAL :=

include $(COMPACT_C_DIR)/config_compact_b.mk

# CLOCK TREE

# The tree below each branch is built by the hook and kept from the builder:
# one leaf buffer for each cluster of at most 24 shadow gates (55 fF of
# clock pins), so a curve takes three leaves where the builder put 16
# buffers in two levels, aiming at 32.6 ps of slew.
export REGISTER_FILE_BRANCH_LEAF_GATES  = 24
export REGISTER_FILE_BRANCH_LEAF_CELL   = BUFx8_ASAP7_75t_L

# The active gates and their copies stay on the branch net itself, a level
# above the shadows' leaves, because their flops hang a tree lower.
export REGISTER_FILE_ACTIVE_ON_BRANCH = 1

# ROUTED ECO

# The hold repair keeps the setup margin that the recovery leaves.
export ECO_HOLD_SETUP_MARGIN = 55

# Sign-off read the pixel input's hold up to 5.3 ps under the flow's
# extraction on run 81, more than the 3.5 ps that 13.5 ps leaves over +10.
export ECO_PIXEL_HOLD_UNCERTAINTY = 15.3

# Cells are sized down where every path through them keeps 60 ps, 5 over the
# ECO's setup margin, because routing their nets again moved two changed
# cells from over 58 ps to 54.0 and 54.8 ps in trial 3. Their output nets
# stay under 250 ps of slew against the 320 ps limit.
export ECO_RECOVERY_MARGIN = 60
export ECO_RECOVERY_SLEW   = 250

# The repairs run again, up to three rounds in all, while the wires routed
# again leave setup or hold under the margins.
export ECO_ROUNDS = 3

# TRIALS

# The kept tree is trial 7's: trial 5's with the shadow gates left at their
# flops.

# Trial 2: each branch, a BUFx16f, drove its gates with no buffer between.
# Curve 5's branch net read 348 ps of slew at the tree, and the tree's skew
# rose to 79 ps.
ifeq ($(COMPACT_C_TRIAL),2)
export REGISTER_FILE_GATE_PULL          = 0.6
export REGISTER_FILE_ACTIVE_ON_BRANCH   =
export REGISTER_FILE_BRANCH_LEAF_GATES  = 70
export REGISTER_FILE_BRANCH_DIRECT_CELL = BUFx16f_ASAP7_75t_L
endif

# Trial 6: the shadow gates pulled 60% of the way to their branch and the
# branch net left to the builder. The gated nets' length cost the shadow
# gates 0.13 mW at sign-off, and the tree came 20 ps deeper.
ifeq ($(COMPACT_C_TRIAL),6)
export REGISTER_FILE_GATE_PULL       = 0.6
export REGISTER_FILE_BRANCH_NET_OPEN = 1
endif

# Trial 8: as trial 6 with the gates left at their flops. The active flops'
# clock came 32.9 ps after their shadows' at the median, with 1,205 copy
# paths under 13.5 ps at global route.
ifeq ($(COMPACT_C_TRIAL),8)
export REGISTER_FILE_BRANCH_NET_OPEN = 1
endif

# Trial 5: the shadow gates pulled 60% of the way to their branch. The
# tree's skew rose to 101 ps, the active flops' clock came 60 ps before
# their shadows' and the shadows' 20 ps after the rest.
ifeq ($(COMPACT_C_TRIAL),5)
export REGISTER_FILE_GATE_PULL = 0.6
endif

# Trial 4: every gate of a group on the leaves, pulled in. The active flops'
# clock came 46.7 ps after their shadows' at the median, and 2,079 copy
# paths stood under 13.5 ps at global route.
ifeq ($(COMPACT_C_TRIAL),4)
export REGISTER_FILE_GATE_PULL        = 0.6
export REGISTER_FILE_ACTIVE_ON_BRANCH =
endif

# Trial 1: the gates pulled in, the builder's tree below each branch. It
# built 139 buffers below the branches where run 81 has 126.
ifeq ($(COMPACT_C_TRIAL),1)
export REGISTER_FILE_GATE_PULL         = 0.6
export REGISTER_FILE_BRANCH_LEAF_GATES =
export REGISTER_FILE_ACTIVE_ON_BRANCH  =
endif

# Trial 3: run 81's tree, with the recovery and the pixel input's margin.
ifeq ($(COMPACT_C_TRIAL),3)
export REGISTER_FILE_BRANCH_LEAF_GATES =
export REGISTER_FILE_ACTIVE_ON_BRANCH  =
endif
