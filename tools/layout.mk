# PLACE AND ROUTE

# laypnr takes OpenROAD's command line and Tcl, so the flow runs it in place of
# openroad for every stage and for the checks.
LAYOUT_EXE     := /usr/local/bin/laypnr
LAYOUT_THREADS := 8

# The tree builder's skew limit is an option of its own. It takes the two
# stock options too, which its log reports as always on.
LAYOUT_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 40

# Its own repair of a standing clock tree runs as a hook on the global route.
LAYOUT_TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LAYOUT_CLOCK_TREE_HOOK := $(LAYOUT_TOOLS_DIR)/clock_tree.tcl

# Its hold repair also pads ends that meet the margin narrowly, unless told
# to pad only the ends under it. The flow's hold repairs take these options.
LAYOUT_HOLD_ARGS := -hold_missed_only

LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(LAYOUT_SETTINGS) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS) CTS_ARGS='$(LAYOUT_CTS_ARGS)' \
  HOLD_REPAIR_ARGS='$(LAYOUT_HOLD_ARGS)' CLOCK_TREE_HOOK=$(LAYOUT_CLOCK_TREE_HOOK)
