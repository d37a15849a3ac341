BUILD ?= build
RTL_FILES ?= $(if $(wildcard rtl/files.f),$(shell sed -e 's|//.*||' -e 's|#.*||' rtl/files.f))

# FOUR-STATE RESET RUN

# Poppy starts every register and memory unknown. The run passes only when
# poppy exits 0 and the bench prints its pass line, so a missing tool, a
# failed build or an unknown control output all fail.
FOUR_STATE_DIR   := $(BUILD)/four_state
FOUR_STATE_FILES  = $(RTL_FILES) macros/fakeregfile_128x64.sv $(wildcard tb/cells/*.sv) \
                    tb/tone_engine_x_tb.sv

.PHONY: four-state

four-state:
	rm -rf $(FOUR_STATE_DIR)
	mkdir -p $(FOUR_STATE_DIR)
	printf '%s\n' $(FOUR_STATE_FILES) > $(FOUR_STATE_DIR)/files.f
	poppy sim --timescale 1ns/1ps -f $(FOUR_STATE_DIR)/files.f --top tone_engine_x_tb --seed 1 \
	    > $(FOUR_STATE_DIR)/sim.log 2>&1; status=$$?; \
	    grep -h -i -m 20 "error\|four-state check\|X-CHECK" $(FOUR_STATE_DIR)/sim.log; \
	    test $$status -eq 0 && grep -qx "X-CHECK PASS" $(FOUR_STATE_DIR)/sim.log \
	    || { echo "four-state run failed (poppy exit $$status), see $(FOUR_STATE_DIR)/sim.log"; exit 1; }
