# THE 2:1 DERIVATIVE'S RESPIN

# tone_engine_2to1_b is block revision 3 synthesized whole from RTL with the
# power recovery's patches, laid out anew in run 57's slot, pins, macro
# arrangement, halos, cut rows and grid, with the power recovery's SRAM clock
# gates, the register file's branches of the compact strip's second layout,
# the compact strip's routed ECO with the third layout's power recovery, and
# fresh spare cells. Run 57's settings are read as they are; every setting
# here is read by this layout alone.

RESPIN_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
RESPIN_TRIAL ?= $(DERIVATIVE_TRIAL)

include $(RESPIN_DIR)/config_2to1.mk

# The respin's own netlist, which the Makefile names in RESPIN_NETLIST.
export SYNTH_NETLIST_FILES = $(RESPIN_NETLIST)

# FLOORPLAN

# Run 57's pins and spare cells, then the corner crossbar's registers in a
# region at the band's middle, 24 x 8.1 um (about 190 um2 for its 268 flops
# of about 0.37 um2 each, half full), so that the read words meet it there.
export POST_PDN_TCL   = $(RESPIN_DIR)/floorplan_2to1_b.tcl
export CROSSBAR_REGION = 24 8.1

# SRAM CLOCKS

# Each SRAM clock pin is behind a gate of its own, as in tone_engine_lp: run
# 57's buffer stays, fed and placed as in run 57, and the macro's two gates
# stand beside it, behind it. The histogram banks' buffers hang on the net
# that feeds the count registers' gate, whose flops capture what the banks
# launch around the loop.
export MACRO_CLOCK_GATE_CELL      = ICGx8DC_ASAP7_75t_L
export MACRO_CLOCK_HISTOGRAM_FEED = u_histogram.u_h2_gate.u_icg

# REGISTER FILE BRANCHES

# As in tone_engine_compact_b: a BUFx12f above each copy group (a curve's 65
# shadow gates with its active gate and copies, the matrix's, the window's),
# each curve's active gate copied once for each further 13 knots as ICGx4,
# the copies' scan overrides behind a BUFx6f per curve, and the tree below
# each branch left to the tree builder.
export REGISTER_FILE_BRANCH_CELL     = BUFx12f_ASAP7_75t_L
export REGISTER_FILE_ACTIVE_CLONES   = 13
export REGISTER_FILE_CLONE_CELL      = ICGx4_ASAP7_75t_L
export REGISTER_FILE_CLONE_SCAN_CELL = BUFx6f_ASAP7_75t_L

# CLOCK TREE AND REPAIR

# The count registers take 70 ps of setup uncertainty in the tree's and the
# global route's setup repairs, as on the compact strip, so that the loop is
# repaired past run 57's +73.8 ps.
export LOOP_SETUP_UNCERTAINTY = 70

# ROUTED ECO

# The compact strip's: hold to 13.5 ps and setup to 55 ps on extracted
# wires, the hold repair keeping 55 ps of setup, the count registers at the
# loop's target through every repair, up to three hold repairs after slew
# sizing and three rounds while the wires routed again leave a margin unmet.
export ECO_HOLD_MARGIN       = 13.5
export ECO_SETUP_MARGIN      = 55
export ECO_HOLD_SETUP_MARGIN = 55
export ECO_LOOP_TARGET       = 1
export ECO_HOLD_ROUNDS       = 3
export ECO_ROUNDS            = 3

# Each class takes its measured extraction gap on top of the clock's 10 ps of
# hold uncertainty: 5 ps at the gated SRAM clock pins (4.9 ps on run 74),
# 5.3 ps at the pixel input's registers and at every register whose D cone
# starts at a pixel input port (run 81; the frame tags behind
# s_axis_pix_tuser set run 89's worst hold at the clock's 10 ps alone).
export ECO_MACRO_HOLD_UNCERTAINTY = 15
export ECO_PIXEL_HOLD_UNCERTAINTY = 15.3
export ECO_PIXEL_HOLD_CONE        = 1

# Run 89's power recovery: cells sized down or to LVT where every path keeps
# 60 ps, output slew under 250 ps. It leaves dont-touch cells alone, and so
# every spare gate and tie; the spare flops are registers, which it leaves
# too.
export ECO_RECOVERY_MARGIN = 60
export ECO_RECOVERY_SLEW   = 250

# TRIALS

# The floorplans judged at global route, each rebuilt with DERIVATIVE_TRIAL
# in a folder of its own. Trial 2: the crossbar's region 40 um wide, over
# most of the cluster's 54 um, so that each bank's part of the crossbar can
# stand nearer its read pins.
ifeq ($(RESPIN_TRIAL),2)
export CROSSBAR_REGION = 40 8.1
endif
