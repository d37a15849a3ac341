FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN

export PLATFORM         = asap7
export DESIGN_NAME      = tone_engine
export DESIGN_NICKNAME  = tone_engine

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/tone_engine.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/tone_engine_func.sdc

# LIBRARIES

# LVT is the main flavour and gives the taps, ties and fillers. Synthesis uses
# SLVT too, which stays under a quarter of the cells.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC

SRAM_LEF     = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIBERTY = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ADDITIONAL_LEFS += $(SRAM_LEF)
export ADDITIONAL_LIBS += $(SRAM_LIBERTY)

# The SRAM has a typical view only, so the same file serves both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBERTY)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBERTY)

# The fakeregfile has no layout of its own.
export GDS_ALLOW_EMPTY = fakeregfile.*

# RUN

export NUM_CORES = 8

# FLOORPLAN

# The floorplan script sizes the die from the netlist. Once the outline is
# frozen, DIE_AREA and CORE_AREA are given here and the script only reports.
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

export CORE_TARGET_UTILIZATION = 54   # cells with scan flops, plus macros
export CORE_TARGET_ASPECT      = 4    # width over height

# MACROS

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# POWER GRID

export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT

# The chains are stitched on the first placement, which leaves the pins free.
# Pins are then placed by script ahead of the timing-driven placement.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl

export POST_RESIZE_TCL               = $(FLOW_DIR)/place_repair.tcl

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE

# The hooks build a feeder from the clk pin to the middle of the strip and
# hang the SRAMs on the tree afterwards. Timing is repaired in the post hook,
# once the constraints are read again with the tree in place.
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_feeder.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC_FILE        = $(SDC_FILE)
export LAYOUT_SHIFT_SDC_FILE  = $(PROJECT_DIR)/constraints/tone_engine_shift.sdc

# The repairs after the tree, on the global route and in the routed ECO pad
# hold with the kit's delay cells, which give two to three times a small
# buffer's delay in one cell. They stay barred in placement, whose repair
# took HB1 as its smallest buffer. HOLD_REPAIR_ARGS, set with the tool, holds
# the options of every hold repair.
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Hold is repaired to 5 ps past zero on estimated wires, and the routed ECO
# takes every end to 13.5 ps on extracted ones. A margin of 10 ps here gave
# about 220 more hold cells for the same hold at sign-off.
export HOLD_SLACK_MARGIN = 5

# ROUTING

# M1 carries the cell pins and rails, so signal wires between cells start on M2.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_repair.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_FILLCELL_TCL    = $(FLOW_DIR)/fill_check.tcl

# FINAL REPORT

export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_corners.tcl
