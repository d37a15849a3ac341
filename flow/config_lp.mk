# POWER RECOVERY

# tone_engine_lp is revision 2 in function with its SRAM clocks gated by
# their accesses, laid out anew with release 1.0's flow settings, floorplan,
# macros and pins, so that it drops into revision 2's place in the parent.
# The baseline and the study steps take the same settings with their own
# netlists, which the Makefile names in LP_NETLIST.

LP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export SYNTH_NETLIST_FILES = $(LP_NETLIST)

include $(LP_DIR)/config.mk

# OUTLINE

# Release 1.0's die and core (289.872 x 73.440 um), which the floorplan script
# would otherwise size from the netlist.
export DIE_AREA  = 0 0 289.872 73.440
export CORE_AREA = 2.16 2.16 287.712 71.280

# MACRO CLOCK GATES

# Each SRAM clock pin is behind a gate of its own, which stands beside
# release 1.0's BUFx12f under the macro's pin end, behind it, and drives the
# wire to the pin. It gets a cell of about the buffer's drive (33 ps and 48 ps
# of rise transition into 31 fF at SS, against the buffer's 29 and 38 ps).
export MACRO_CLOCK_GATE_CELL = ICGx8DC_ASAP7_75t_L
