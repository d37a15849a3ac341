# Tone rendition engine: checks, synthesis, layout and sign-off.

.DEFAULT_GOAL := help

BUILD   := build
CONFIG  := signoff/tone_engine.toml
SIGNOFF := signoff run $(CONFIG)

include tools/tools.mk
include flow/flow.mk
include tools/sim.mk
include flow/signoff.mk

.PHONY: help ci ci-bench early placed-equiv signoff signoff-run views views-check views-compare

help:
	@echo "make ci        bench, mutants and coverage, white-box bench, synthesis, placement, checks,"
	@echo "               equivalence, early sign-off"
	@echo "make signoff   every stage to GDS, the sign-off command and the project's own scripts"

# CI

ci: ci-bench white-box synth floorplan place check-floorplan check-place placed-equiv early

ci-bench:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci

PLACED_DEF = $(LAYOUT_RESULTS)/3_place.odb.def
PLACED_NETLIST = $(LAYOUT_RESULTS)/3_3_place_gp.v

# The netlist of global placement, with its scan flops, chains and scan_en
# tree, is the one proved equal to the RTL.
placed-equiv:
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) RUN_LOG_NAME_STEM=write_netlist \
	  FINAL_LAYOUT=$(abspath $(LAYOUT_RESULTS))/3_3_place_gp.odb NETLIST_OUT=$(abspath $(PLACED_NETLIST))
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PLACED_NETLIST)

early:
	$(SIGNOFF) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# SIGN-OFF

signoff: synth floorplan place cts route final signoff-scripts four-state signoff-run

signoff-run:
	$(SIGNOFF) --out $(BUILD)/signoff/full

# HAND-OFF VIEWS

VIEWS_DIR := $(abspath $(BUILD))/views

# The timing models take the block's SDC without its driving cells, which
# would otherwise be counted into every arc of the model. The model writer
# derates the input checks but not the clock to output arcs, so the parent
# derates the model's cell delays as it does any other cell's.
views:
	mkdir -p $(VIEWS_DIR)
	grep -v "^set_driving_cell" constraints/tone_engine_func.sdc > $(VIEWS_DIR)/views.sdc
	for view in abstract slow fast; do \
	  $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_$$view \
	    VIEW=$$view VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_DIR)/views.sdc \
	    FINAL_LAYOUT=$(abspath $(LAYOUT_RESULTS))/6_final.odb \
	    FINAL_SPEF=$(abspath $(LAYOUT_RESULTS))/6_final.spef || exit 1; \
	done
	cp $(LAYOUT_RESULTS)/6_final.gds $(VIEWS_DIR)/tone_engine.gds
	cp $(LAYOUT_RESULTS)/6_final.spef $(VIEWS_DIR)/tone_engine.spef
	cp constraints/tone_engine_func.sdc constraints/tone_engine_shift.sdc $(VIEWS_DIR)/
	ls -l $(VIEWS_DIR)

# The parent's view of the models against the block's own timing on the same
# layout, port by port at both corners. This is a run, not a CI test.
VIEW_CHECK_DIR := $(VIEWS_DIR)/check

views-check:
	mkdir -p $(VIEW_CHECK_DIR)
	for corner in slow fast; do \
	  for side in model block; do \
	    $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath scripts/view_timing.tcl) \
	      RUN_LOG_NAME_STEM=views_check_$${side}_$$corner VIEW_SIDE=$$side VIEW_CORNER=$$corner \
	      VIEW_TABLE=$(VIEW_CHECK_DIR)/$${side}_$$corner.txt VIEWS_DIR=$(VIEWS_DIR) \
	      FINAL_LAYOUT=$(abspath $(LAYOUT_RESULTS))/6_final.odb \
	      FINAL_SPEF=$(abspath $(LAYOUT_RESULTS))/6_final.spef || exit 1; \
	  done; \
	done
	status=0; \
	for corner in slow fast; do \
	  echo "$$corner corner:"; \
	  $(MAKE) --no-print-directory views-compare MODEL_TABLE=$(VIEW_CHECK_DIR)/model_$$corner.txt \
	    BLOCK_TABLE=$(VIEW_CHECK_DIR)/block_$$corner.txt || status=1; \
	done; \
	exit $$status

views-compare:
	python3 scripts/compare_view_tables.py $(MODEL_TABLE) $(BLOCK_TABLE)

