# THE RESPIN'S CHECKS

# The project's checks on tone_engine_2to1_b that make signoff runs before
# the sign-off command, in order. signoff-scripts takes the derivative's
# scripts and the compact strip's third layout's (SIGNOFF_CHECKS), and
# reset-writes-bad shows the bench's reset write trials failing on the
# sources without eco/ack1's fix.
RESPIN_SIGNOFF_STEPS = check-floorplan pin-table-run57-check signoff-scripts reset-writes-bad

# PINS OF RUN 57

# The respin keeps run 57's pins. flow/pins_run57.txt is written from run
# 57's final DEF by pin-table-run57 and committed. The check writes run 57's
# table again and compares it with the committed one, then holds the final
# layout's pin shapes (PIN_TABLE_LAYOUT) to it. The comment line names the
# file read, so it is left out of the second comparison.
PIN_TABLE_RUN57 := flow/pins_run57.txt
RUN57_FINAL_DEF := build/2to1/layout/results/asap7/tone_engine/base/6_final.def
PIN_TABLE_LAYOUT ?= $(FINAL_LAYOUT)
PIN_TABLE_WORK   ?= $(SIGNOFF_WORK)/pin_table

.PHONY: pin-table-run57 pin-table-run57-check
pin-table-run57:
	test -f $(RUN57_FINAL_DEF) || $(MAKE) --no-print-directory final DERIVATIVE=2to1 DERIVATIVE_TRIAL=
	$(call final_check,pin_table) RUN_LOG_NAME_STEM=pin_table_run57 FINAL_LAYOUT=$(abspath $(RUN57_FINAL_DEF)) \
	  PIN_TABLE=$(abspath $(or $(PIN_TABLE),$(PIN_TABLE_RUN57)))

pin-table-run57-check:
	rm -rf $(PIN_TABLE_WORK)
	mkdir -p $(PIN_TABLE_WORK)
	$(MAKE) --no-print-directory pin-table-run57 PIN_TABLE=$(PIN_TABLE_WORK)/run57.txt
	if cmp -s $(PIN_TABLE_WORK)/run57.txt $(PIN_TABLE_RUN57); then \
	  echo "pin table: $(PIN_TABLE_RUN57) equals run 57's pins"; \
	else \
	  diff $(PIN_TABLE_RUN57) $(PIN_TABLE_WORK)/run57.txt | head -5; \
	  echo "FAIL pin table: $(PIN_TABLE_RUN57) differs from $(RUN57_FINAL_DEF)"; exit 1; \
	fi
	$(call final_check,pin_table) RUN_LOG_NAME_STEM=pin_table_final FINAL_LAYOUT=$(abspath $(PIN_TABLE_LAYOUT)) \
	  PIN_TABLE=$(abspath $(PIN_TABLE_WORK))/final.txt
	sed -e '/^#/d' $(PIN_TABLE_RUN57) > $(PIN_TABLE_WORK)/run57_shapes.txt
	sed -e '/^#/d' $(PIN_TABLE_WORK)/final.txt > $(PIN_TABLE_WORK)/final_shapes.txt
	if cmp -s $(PIN_TABLE_WORK)/run57_shapes.txt $(PIN_TABLE_WORK)/final_shapes.txt; then \
	  echo "pin table: the die and $$(($$(wc -l < $(PIN_TABLE_WORK)/final_shapes.txt) - 1)) pin shapes of" \
	    "$(notdir $(PIN_TABLE_LAYOUT)) equal run 57's"; \
	else \
	  diff $(PIN_TABLE_WORK)/run57_shapes.txt $(PIN_TABLE_WORK)/final_shapes.txt | head -6; \
	  names=$$(diff $(PIN_TABLE_WORK)/run57_shapes.txt $(PIN_TABLE_WORK)/final_shapes.txt \
	    | sed -n 's/^[<>] \([^ ]*\) .*/\1/p' | sort -u | head -5 | paste -s -d ' ' -); \
	  echo "FAIL pin table: $(notdir $(PIN_TABLE_LAYOUT)) differs from run 57's at $$names"; exit 1; \
	fi

# The bad case is the final DEF with apb_irq moved by one M4 track
# (signoff-scripts-bad).
PIN_TABLE_RUN57_BAD = \
	$(call pin_moved,apb_irq) $(LAYOUT_RESULTS)/6_final.def > $(SIGNOFF_WORK)/bad/pin_moved_run57.def; \
	must_fail pin_table_run57 "FAIL pin table: pin_moved_run57.def differs from run 57's at apb_irq" \
	  pin-table-run57-check PIN_TABLE_LAYOUT=$(SIGNOFF_WORK)/bad/pin_moved_run57.def \
	  PIN_TABLE_WORK=$(SIGNOFF_WORK)/bad/pin_table;

# LAYOUT PICTURE

# Run 57 above the respin's kept layout at one scale, 1600 pixels for the
# slot's 204.768 um. The respin's DEF is not built here, because only the
# layout that the layouts table names may be drawn.
RESPIN_PICTURES  := build/2to1_b/pictures
RESPIN_FINAL_DEF := build/2to1_b/layout/results/asap7/tone_engine/base/6_final.def
RESPIN_LEF       := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

.PHONY: respin-pictures
respin-pictures:
	test -f $(RUN57_FINAL_DEF) || $(MAKE) --no-print-directory final DERIVATIVE=2to1 DERIVATIVE_TRIAL=
	mkdir -p $(RESPIN_PICTURES)
	python3 scripts/respin_image.py $(RUN57_FINAL_DEF) 1600 $(RESPIN_PICTURES)/run57.mvg $(RESPIN_LEF) \
	  --layouts runs/layouts.tsv
	python3 scripts/respin_image.py $(RESPIN_FINAL_DEF) 1600 $(RESPIN_PICTURES)/respin.mvg $(RESPIN_LEF) \
	  --layouts runs/layouts.tsv
	convert mvg:$(RESPIN_PICTURES)/run57.mvg $(RESPIN_PICTURES)/run57.png
	convert mvg:$(RESPIN_PICTURES)/respin.mvg $(RESPIN_PICTURES)/respin.png
	convert $(RESPIN_PICTURES)/run57.png $(RESPIN_PICTURES)/respin.png -background white \
	  -gravity west -splice 0x12 -append -depth 8 doc/layout_2to1_b.png

ifeq ($(DERIVATIVE),2to1_b)

# The floorplan cases are made from the respin's floorplan DEF, which no
# other step of its sign-off writes.
.PHONY: floorplan-def
signoff-scripts-bad: floorplan-def
floorplan-def:
	$(LAYOUT_MAKE) 2_floorplan.odb.def

# VIEWS

# The respin takes run 57's place in the parent, so its abstract must equal
# run 57's, which is written first where it is missing. Run 57's abstract
# with apb_irq moved by one M4 track (48 nm) must fail.
RUN57_VIEWS_LEF := build/2to1/views/tone_engine_2to1.lef

.PHONY: views-lef-run57 views-lef-run57-bad
views-check: views-lef-run57 views-lef-run57-bad

views-lef-run57:
	test -f $(RUN57_VIEWS_LEF) || $(MAKE) --no-print-directory views DERIVATIVE=2to1 DERIVATIVE_TRIAL=
	test -f $(VIEWS_DIR)/$(VIEW_NAME).lef || { echo "FAIL views lef: no $(VIEWS_DIR)/$(VIEW_NAME).lef"; exit 1; }
	if cmp -s $(or $(VIEWS_LEF_RUN57),$(RUN57_VIEWS_LEF)) $(VIEWS_DIR)/$(VIEW_NAME).lef; then \
	  echo "views lef: the respin's abstract equals run 57's"; \
	else \
	  diff $(or $(VIEWS_LEF_RUN57),$(RUN57_VIEWS_LEF)) $(VIEWS_DIR)/$(VIEW_NAME).lef | head -10; \
	  echo "FAIL views lef: the respin's abstract differs from run 57's"; exit 1; \
	fi

views-lef-run57-bad:
	test -f $(RUN57_VIEWS_LEF) || $(MAKE) --no-print-directory views DERIVATIVE=2to1 DERIVATIVE_TRIAL=
	mkdir -p $(VIEWS_DIR)/lef_bad
	awk '$$1 == "PIN" && $$2 == "apb_irq" {pin = 1} pin && $$1 == "RECT" && !done {$$3 = $$3 + 0.048; $$5 = $$5 + 0.048; done = 1} {print}' \
	  $(RUN57_VIEWS_LEF) > $(VIEWS_DIR)/lef_bad/$(VIEW_NAME).lef
	if $(MAKE) --no-print-directory views-lef-run57 VIEWS_LEF_RUN57=$(VIEWS_DIR)/lef_bad/$(VIEW_NAME).lef \
	    > $(VIEWS_DIR)/lef_bad/check.log 2>&1; then \
	  echo "views lef passed its bad input"; exit 1; \
	fi
	grep "FAIL views lef: the respin's abstract differs from run 57's" $(VIEWS_DIR)/lef_bad/check.log \
	  && echo "views lef failed as it should"

endif
