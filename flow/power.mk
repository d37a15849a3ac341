# LOGIC POWER SPLIT

# Sign-off's power by instance in the workload window, less the SRAMs, by
# class (scripts/logic_power_split.py), with each cell's worst setup slack,
# clock and weaker master from a layout session on the final database
# (scripts/logic_power_split.tcl). The estimate covers the combinational
# cells that keep LOGIC_POWER_MARGIN (ps) of setup. The bad case leaves one
# instance out of the power table.
.PHONY: logic-power-split logic-power-split-bad

# With no layout named, the split reads the compact strip's second layout.
ifeq ($(BUILD)$(COMPACT),build)
logic-power-split logic-power-split-bad:
	$(MAKE) --no-print-directory COMPACT=b $@
else

LOGIC_POWER_DIR     ?= $(LAYOUT_BUILD)/power_split
LOGIC_POWER_SIGNOFF ?= $(LAYOUT_BUILD)/signoff/full
LOGIC_POWER_STAGE   ?= 6_final
LOGIC_POWER_MARGIN  ?= 55
LOGIC_POWER_THREADS ?= 4
LOGIC_POWER_CELLS   := $(LOGIC_POWER_DIR)/cells.tsv

logic_power_inputs = $(LAYOUT_RESULTS)/$(LOGIC_POWER_STAGE).odb $(LAYOUT_RESULTS)/$(LOGIC_POWER_STAGE).spef \
  $(LAYOUT_RESULTS)/$(LOGIC_POWER_STAGE).sdc $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) $(LAYOUT_FLOW_DIR)/modes.tcl \
  $(LAYOUT_ROOT)/scripts/logic_power_split.tcl

logic_power_split = python3 $(LAYOUT_ROOT)/scripts/logic_power_split.py --margin $(LOGIC_POWER_MARGIN) \
  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --cells $(LOGIC_POWER_CELLS) \
  --report $(LOGIC_POWER_SIGNOFF)/report.json --activity $(LOGIC_POWER_SIGNOFF)/activity/activity.tcl \
  --def $(LAYOUT_RESULTS)/$(LOGIC_POWER_STAGE).def

$(LOGIC_POWER_CELLS): $(logic_power_inputs)
	mkdir -p $(@D)
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/logic_power_split.tcl RUN_LOG_NAME_STEM=logic_power_cells \
	  LOG_DIR=$(abspath $(@D)) NUM_CORES=$(LOGIC_POWER_THREADS) LOGIC_POWER_STAGE=$(LOGIC_POWER_STAGE) \
	  LOGIC_POWER_CELLS=$(abspath $@).new
	mv $@.new $@

logic-power-split: $(LOGIC_POWER_CELLS)
	$(logic_power_split) --instances $(LOGIC_POWER_SIGNOFF)/power/instances.tsv \
	  > $(LOGIC_POWER_DIR)/logic_power_split.txt; status=$$?; cat $(LOGIC_POWER_DIR)/logic_power_split.txt; exit $$status

logic-power-split-bad: $(LOGIC_POWER_CELLS)
	mkdir -p $(LOGIC_POWER_DIR)/bad
	awk -F'\t' 'NR > 1 && $$2 !~ /^(fakeregfile|FILLER|DECAP|TAPCELL)/ && !left { left = $$1; next } { print }' \
	  $(LOGIC_POWER_SIGNOFF)/power/instances.tsv > $(LOGIC_POWER_DIR)/bad/instances.tsv
	test $$(($$(wc -l < $(LOGIC_POWER_SIGNOFF)/power/instances.tsv) - 1)) -eq $$(wc -l < $(LOGIC_POWER_DIR)/bad/instances.tsv) \
	  || { echo "logic power bad case: no instance left out"; exit 1; }
	if $(logic_power_split) --instances $(LOGIC_POWER_DIR)/bad/instances.tsv > $(LOGIC_POWER_DIR)/bad/split.log 2>&1; then \
	  echo "logic power split passed a power table with an instance left out"; exit 1; \
	fi
	grep "FAIL logic power: .*not in the power table" $(LOGIC_POWER_DIR)/bad/split.log && echo "logic power split failed as it should"

endif
