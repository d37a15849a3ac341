# PLACE AND ROUTE

# laypnr takes OpenROAD's command line and Tcl, so the flow runs it in place of
# openroad for every stage and for the checks.
LAYOUT_EXE     := /usr/local/bin/laypnr
LAYOUT_THREADS := 8

LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(LAYOUT_SETTINGS) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS)
