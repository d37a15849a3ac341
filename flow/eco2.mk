# REVISION 3 LAYOUT

# Revision 3's layout is the derivative's final database (layout run 57),
# changed in metal only on its spare cells. It lives in a flow variant of its
# own, so that no stage of run 57 runs here.
START_RESULTS   = $(LAYOUT_ROOT)/build/2to1/layout/results/asap7/tone_engine/base
ECO2_RESULTS    = $(LAYOUT_WORK)/results/asap7/tone_engine/eco2
ECO2_LAYOUT_MAKE = $(LAYOUT_MAKE) FLOW_VARIANT=eco2
E2 := $(ECO2_RESULTS)

.PHONY: start-final eco-derive eco-change eco-final

# Run 57 is built, or found unchanged, in its own folder first.
start-final:
	$(MAKE) --no-print-directory final DERIVATIVE=2to1 ECO=

# The gate change: revision 3's synthesis against run 57's final netlist.
ECO_DERIVE_REPORT = $(BUILD)/eco2_derive.txt

eco-derive: $(ECO_DERIVE_REPORT)

$(ECO_DERIVE_REPORT): $(START_RESULTS)/6_final.v $(SYNTH_DIR)/tone_engine.v $(LAYOUT_ROOT)/scripts/eco_derive.py
	python3 $(LAYOUT_ROOT)/scripts/eco_derive.py $(START_RESULTS)/6_final.v $(SYNTH_DIR)/tone_engine.v $@.new \
	  $(filter-out %fakeregfile_128x64.lib,$(LIBERTY))
	mv $@.new $@

# The change on the spare cells, routed on run 57's wires.
$(eval $(call layout_stamp,eco2_change,$(START_RESULTS)/6_final.odb $(START_RESULTS)/6_final.sdc \
  $(F)/eco2.tcl $(F)/eco2_map.tcl))
$(E2)/5_route.odb: $(S)/eco2_change.md5
	mkdir -p $(E2)
	cp $(START_RESULTS)/6_final.odb $(E2)/eco_start.odb
	cp $(START_RESULTS)/6_final.sdc $(E2)/eco_start.sdc
	$(ECO2_LAYOUT_MAKE) run RUN_SCRIPT=$(F)/eco2.tcl RUN_LOG_NAME_STEM=5_5_eco2 || { rm -f $@; exit 1; }

$(eval $(call layout_stamp,eco2_final,$(E2)/5_route.odb $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) \
  $(F)/final_rc.tcl $(F)/final_corners.tcl $(F)/modes.tcl))
$(E2)/6_final.gds: $(S)/eco2_final.md5
	$(ECO2_LAYOUT_MAKE) do-finish do-gds || { rm -f $@; exit 1; }

$(E2)/6_final.def: $(E2)/6_final.gds ;

eco-change: $(E2)/5_route.odb
eco-final: $(E2)/6_final.gds

# The floorplan check on the changed layout, with the chain items judged and
# the placement's utilization target left out.
.PHONY: eco-check-floorplan
eco-check-floorplan: $(E2)/6_final.def
	$(ECO2_LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_FLOORPLAN_STAGE=6_final CHECK_FLOORPLAN_DEF=$(abspath $(E2))/6_final.def

# TIMING BEFORE AND AFTER

# Every net that the change routed again, with the slack through its pins at
# SS and FF in both modes, and every clock sink's arrival, on run 57 and on
# revision 3; each corner and mode in a session of its own.
ECO_TIMING_DIR = $(BUILD)/eco2_timing
ECO_REROUTED   = $(BUILD)/eco2_rerouted.txt
ECO_ENDPOINTS  = u_register_file.access_rdata[0] u_register_file.access_rdata[1] u_register_file.irq_request

.PHONY: eco-timing
eco-timing: $(E2)/6_final.def
	rm -rf $(ECO_TIMING_DIR)
	mkdir -p $(ECO_TIMING_DIR)
	python3 $(LAYOUT_ROOT)/scripts/eco_rerouted.py $(START_RESULTS)/6_final.def $(E2)/6_final.def \
	  $(E2)/eco2_change.txt $(ECO_REROUTED)
	cut -d ' ' -f 1 $(ECO_REROUTED) > $(ECO_TIMING_DIR)/nets.txt
	for side in before after; do \
	  if [ $$side = before ]; then results=$(START_RESULTS); else results=$(E2); fi; \
	  for mode in func shift; do \
	    if [ $$mode = func ]; then sdc=$(LAYOUT_SDC); else sdc=$(LAYOUT_SHIFT_SDC); fi; \
	    for corner in slow fast; do \
	      $(ECO2_LAYOUT_MAKE) run NUM_CORES=2 RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/eco_timing.tcl \
	        RUN_LOG_NAME_STEM=eco_timing_$${side}_$${mode}_$$corner ECO_CORNER=$$corner ECO_MODE_SDC=$$sdc \
	        ECO_NETS=$(abspath $(ECO_TIMING_DIR))/nets.txt ECO_ENDPOINTS='$(ECO_ENDPOINTS)' \
	        FINAL_LAYOUT=$$results/6_final.odb \
	        FINAL_SPEF=$$results/6_final.spef \
	        ECO_TIMING_OUT=$(abspath $(ECO_TIMING_DIR))/$${side}_$${mode}_$$corner.txt \
	        > $(ECO_TIMING_DIR)/$${side}_$${mode}_$$corner.log 2>&1 & \
	    done; \
	  done; \
	  wait; \
	done
	python3 $(LAYOUT_ROOT)/scripts/eco_timing_table.py $(ECO_TIMING_DIR) $(ECO_REROUTED) > $(BUILD)/eco2_timing.txt \
	  || { cat $(BUILD)/eco2_timing.txt; grep -h FAIL $(ECO_TIMING_DIR)/*.log; exit 1; }
	cat $(BUILD)/eco2_timing.txt

# VIEWS

# A metal-only change keeps the block's abstract: revision 3's LEF must equal
# run 57's, which is written first if it is missing. VIEWS_LEF_START names
# another LEF, for the bad case.
VIEWS_START_DIR  = $(LAYOUT_ROOT)/build/2to1/views
VIEWS_LEF_START ?= $(VIEWS_START_DIR)/$(VIEW_NAME).lef

.PHONY: views-lef-frozen views-lef-frozen-bad
views-lef-frozen:
	test -f $(VIEWS_START_DIR)/$(VIEW_NAME).lef || $(MAKE) --no-print-directory views DERIVATIVE=2to1 ECO=
	test -f $(VIEWS_DIR)/$(VIEW_NAME).lef || { echo "FAIL views lef: no $(VIEWS_DIR)/$(VIEW_NAME).lef"; exit 1; }
	if cmp -s $(VIEWS_LEF_START) $(VIEWS_DIR)/$(VIEW_NAME).lef; then \
	  echo "views lef: revision 3's abstract equals run 57's"; \
	else \
	  diff $(VIEWS_LEF_START) $(VIEWS_DIR)/$(VIEW_NAME).lef | head -10; \
	  echo "FAIL views lef: revision 3's abstract differs from $(VIEWS_LEF_START)"; exit 1; \
	fi

# Run 57's abstract with one pin moved by a track must fail.
views-lef-frozen-bad:
	mkdir -p $(VIEWS_DIR)/lef_bad
	awk '$$1 == "PIN" && $$2 == "apb_irq" {pin = 1} pin && $$1 == "RECT" && !done {$$3 = $$3 + 0.048; $$5 = $$5 + 0.048; done = 1} {print}' \
	  $(VIEWS_START_DIR)/$(VIEW_NAME).lef > $(VIEWS_DIR)/lef_bad/$(VIEW_NAME).lef
	if $(MAKE) --no-print-directory views-lef-frozen VIEWS_LEF_START=$(VIEWS_DIR)/lef_bad/$(VIEW_NAME).lef \
	    > $(VIEWS_DIR)/lef_bad/check.log 2>&1; then \
	  echo "views lef passed its bad input"; exit 1; \
	fi
	grep "FAIL views lef: revision 3's abstract differs" $(VIEWS_DIR)/lef_bad/check.log && echo "views lef failed as it should"

# PICTURE

# The derivative with the used spares and the nets routed again marked, drawn
# from the final DEF.
ECO2_IMAGE ?= $(LAYOUT_WORK)/eco2_change.png
ECO2_LEFS   = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)

.PHONY: eco-image
eco-image: eco-timing
	python3 $(LAYOUT_ROOT)/scripts/eco2_image.py $(E2)/6_final.def $(E2)/eco2_change.txt $(ECO_REROUTED) \
	  1600 $(LAYOUT_WORK)/eco2_change.mvg $(ECO2_LEFS)
	convert mvg:$(LAYOUT_WORK)/eco2_change.mvg $(ECO2_IMAGE)

# BAD MAPS

# The stage must stop on a map that ties both inputs of an OAI pair low, and
# on one that names a net that run 57 lacks. Each runs in a flow variant of
# its own and writes no database.
.PHONY: eco-change-bad
eco-change-bad:
	status=0; \
	for item in tie:"both low make the OAI pair force its output" name:"run 57 has no net _13095_x"; do \
	  case=$${item%%:*}; message=$${item#*:}; \
	  mkdir -p $(LAYOUT_WORK)/results/asap7/tone_engine/eco2_bad_$$case; \
	  cp $(START_RESULTS)/6_final.odb $(LAYOUT_WORK)/results/asap7/tone_engine/eco2_bad_$$case/eco_start.odb; \
	  cp $(START_RESULTS)/6_final.sdc $(LAYOUT_WORK)/results/asap7/tone_engine/eco2_bad_$$case/eco_start.sdc; \
	  if $(LAYOUT_MAKE) FLOW_VARIANT=eco2_bad_$$case run RUN_SCRIPT=$(F)/eco2.tcl RUN_LOG_NAME_STEM=5_5_eco2_bad \
	      ECO2_MAP=$(LAYOUT_ROOT)/tests/cases/eco2_map_$${case}_bad.tcl > $(LAYOUT_WORK)/eco2_bad_$$case.log 2>&1; then \
	    echo "eco change passed its bad map $$case"; status=1; \
	  elif grep -q "ECO stopped: .*$$message" $(LAYOUT_WORK)/eco2_bad_$$case.log; then \
	    echo "eco change stopped on its bad map $$case: $$(grep -o "ECO stopped: .*" $(LAYOUT_WORK)/eco2_bad_$$case.log | head -1)"; \
	  else \
	    echo "eco change failed on its bad map $$case without '$$message'"; status=1; \
	  fi; \
	done; \
	exit $$status
