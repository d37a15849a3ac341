# REVISION 2 LAYOUT

# Revision 2's layout is release 1.0's final database with the ECO applied.
# It lives in a flow variant of its own, so that the release's stages keep
# their names and no stage of the release runs here.
include $(LAYOUT_ROOT)/tools/eco.mk

ECO_RESULTS     = $(LAYOUT_WORK)/results/asap7/tone_engine/eco1
RELEASE_RESULTS = $(LAYOUT_ROOT)/build/layout/results/asap7/tone_engine/base
ECO_LAYOUT_MAKE = $(LAYOUT_MAKE) FLOW_VARIANT=eco1 ECO_REPAIR_ARGS='$(LAYOUT_ECO_REPAIR_ARGS)'
ECO_LEFS        = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
ER := $(ECO_RESULTS)

.PHONY: release-final eco-window eco-final

# Release 1.0's layout is built, or found unchanged, in its own folder first.
release-final:
	$(MAKE) --no-print-directory final ECO=

# The gate-level change is read from release 1.0's final netlist and
# revision 2's synthesis, and applied by flow/eco_window.tcl.
$(eval $(call layout_stamp,eco1_window,$(RELEASE_RESULTS)/6_final.odb $(RELEASE_RESULTS)/6_final.sdc \
  $(RELEASE_RESULTS)/6_final.spef \
  $(RELEASE_RESULTS)/6_final.v $(LAYOUT_NETLIST) $(LAYOUT_ROOT)/scripts/eco_change.py \
  $(F)/eco_window.tcl $(F)/scan_common.tcl $(F)/modes.tcl $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) \
  $(LAYOUT_ROOT)/tools/eco.mk))
$(ER)/5_route.odb: $(S)/eco1_window.md5
	mkdir -p $(ER)
	cp $(RELEASE_RESULTS)/6_final.odb $(ER)/eco_start.odb
	cp $(RELEASE_RESULTS)/6_final.sdc $(ER)/eco_start.sdc
	cp $(RELEASE_RESULTS)/6_final.spef $(ER)/eco_start.spef
	python3 $(LAYOUT_ROOT)/scripts/eco_change.py $(RELEASE_RESULTS)/6_final.v $(LAYOUT_NETLIST) \
	  $(ER)/eco_change.tcl $(ECO_LEFS)
	$(ECO_LAYOUT_MAKE) run RUN_SCRIPT=$(F)/eco_window.tcl RUN_LOG_NAME_STEM=5_5_eco_window \
	  ECO_CHANGE=$(ER)/eco_change.tcl || { rm -f $@; exit 1; }

$(eval $(call layout_stamp,eco1_final,$(ER)/5_route.odb $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) \
  $(F)/final_rc.tcl $(F)/final_corners.tcl $(F)/modes.tcl))
$(ER)/6_final.gds: $(S)/eco1_final.md5
	$(ECO_LAYOUT_MAKE) do-finish do-gds || { rm -f $@; exit 1; }

$(ER)/6_final.def: $(ER)/6_final.gds ;

eco-window: $(ER)/5_route.odb
eco-final: $(ER)/6_final.gds

# GATED CLOCK SLEW

# The ECO builds no tree, so the slew below every clock gate is measured at
# SS on release 1.0's layout and on revision 2's, with the new gates listed.
# Each item is name:database:parasitics.
GATE_SLEW_LAYOUTS = release:$(RELEASE_RESULTS)/6_final.odb:$(RELEASE_RESULTS)/6_final.spef \
  eco1:$(ECO_RESULTS)/6_final.odb:$(ECO_RESULTS)/6_final.spef
GATE_PATTERN     ?= *window*

.PHONY: eco-gate-slew eco-gate-slew-bad

eco-gate-slew:
	mkdir -p $(SIGNOFF_WORK)
	status=0; \
	for item in $(GATE_SLEW_LAYOUTS); do \
	  name=$$(echo $$item | cut -d: -f1); layout=$$(echo $$item | cut -d: -f2); spef=$$(echo $$item | cut -d: -f3); \
	  echo "$$name:"; \
	  timeout $(SIGNOFF_TIMEOUT) $(LAYOUT_MAKE) run NUM_CORES=$(SIGNOFF_THREADS) \
	    RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/report_gate_slew.tcl RUN_LOG_NAME_STEM=gate_slew_$$name \
	    FINAL_LAYOUT=$$layout FINAL_SPEF=$$spef CLOCK_SDC=$(LAYOUT_SDC) GATE_PATTERN='$(GATE_PATTERN)' \
	    > $(SIGNOFF_WORK)/gate_slew_$$name.log 2>&1 || status=1; \
	  grep "FIGURE\|FAIL\|Gate slew" $(SIGNOFF_WORK)/gate_slew_$$name.log; \
	done; \
	exit $$status

# A layout with registers but no clock gate must fail.
eco-gate-slew-bad:
	mkdir -p $(SIGNOFF_WORK)
	if $(MAKE) --no-print-directory eco-gate-slew ECO=eco1 \
	    GATE_SLEW_LAYOUTS=bad:$(LAYOUT_ROOT)/tests/cases/scan_chains_bad.def:$(RELEASE_RESULTS)/6_final.spef \
	    > $(SIGNOFF_WORK)/gate_slew_bad.log 2>&1; then \
	  echo "gate slew passed its bad input"; exit 1; \
	fi; \
	grep -m 2 "FAIL gate slew" $(SIGNOFF_WORK)/gate_slew_bad.log && echo "gate slew failed as it should"

# PICTURE

# Revision 2's placed cells over release 1.0's, drawn from the two DEFs.
ECO_IMAGE ?= $(LAYOUT_WORK)/eco_cells.png

.PHONY: eco-image

eco-image: $(ER)/6_final.def
	python3 $(LAYOUT_ROOT)/scripts/eco_image.py $(RELEASE_RESULTS)/6_final.def $(ER)/6_final.def \
	  $(IMAGE_WIDTH) $(LAYOUT_WORK)/eco_cells.mvg $(ECO_LEFS)
	convert mvg:$(LAYOUT_WORK)/eco_cells.mvg $(ECO_IMAGE)
