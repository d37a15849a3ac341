BUILD ?= build
SOURCE_DIR ?= .
RTL_FILES ?= $(if $(wildcard rtl/files.f),$(shell sed -e 's|//.*||' -e 's|#.*||' rtl/files.f))

# FOUR-STATE RESET RUN

# Poppy starts every register and memory unknown. The run passes only when
# poppy exits 0 and the bench prints its pass line, so a missing tool, a
# failed build or an unknown control output all fail.
FOUR_STATE_DIR   := $(BUILD)/four_state
FOUR_STATE_FILES  = $(RTL_FILES) macros/fakeregfile_128x64.sv $(wildcard tb/cells/*.sv) \
                    $(SOURCE_DIR)/tb/tone_engine_x_tb.sv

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

# WHITE-BOX RUNS

# The bench's clock gate and bin wrap checks reach inside the design, so they
# are built only with WHITE_BOX defined, outside the sign-off runs. Every run
# of the bench's list must print its pass line, because poppy exits 0 on a
# failing bench too, and the run with the output crossbar's gate forced open
# must fail on that gate. The runs take the core period of the design file
# of the grade built (DESIGN_FILE).
DESIGN_FILE     ?= design.json
WHITE_BOX_DIR   := $(BUILD)/white_box
WHITE_BOX_FILES  = macros/fakeregfile_128x64.sv $(RTL_FILES) $(wildcard tb/cells/*.sv) \
                   $(addprefix $(SOURCE_DIR)/,model/tone_model_pkg.sv tb/tone_bench_pkg.sv tb/tone_engine_tb.sv)
WHITE_BOX_SIM    = poppy sim --timescale 1ns/1ps -D WHITE_BOX -f $(WHITE_BOX_DIR)/files.f --top tone_engine_tb

.PHONY: white-box

white-box:
	rm -rf $(WHITE_BOX_DIR)
	mkdir -p $(WHITE_BOX_DIR)
	printf '%s\n' $(WHITE_BOX_FILES) > $(WHITE_BOX_DIR)/files.f
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    clk = [c["period_ns"] for c in d["clocks"] if c["port"] == "clk"][0]; \
	    print("\n".join(f"{a} +period_ns={clk}" for a in d["bench"]["plusargs"]))' $(DESIGN_FILE) \
	    > $(WHITE_BOX_DIR)/runs.txt || { echo "white-box: no bench runs or clk period in $(DESIGN_FILE)"; exit 1; }
	status=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -e 's/[+ ]/_/g'); \
	  $(WHITE_BOX_SIM) $$plusargs > $(WHITE_BOX_DIR)/$$name.log 2>&1; \
	  if grep -qx "BENCH PASS" $(WHITE_BOX_DIR)/$$name.log; then echo "white-box $$plusargs: pass"; \
	  else echo "white-box $$plusargs: FAIL, see $(WHITE_BOX_DIR)/$$name.log"; status=1; fi; \
	done < $(WHITE_BOX_DIR)/runs.txt; \
	test $$(wc -l < $(WHITE_BOX_DIR)/runs.txt) -ge 10 || { echo "white-box: fewer than 10 runs"; status=1; }; \
	grep -h "clock gates:\|wrapped at 2^32" $(WHITE_BOX_DIR)/*.log; \
	$(WHITE_BOX_SIM) $$(head -n 1 $(WHITE_BOX_DIR)/runs.txt) +force_gate_open > $(WHITE_BOX_DIR)/forced_open.log 2>&1; \
	if grep -q "clock gate u_output_crossbar.u_clock_gate passed an edge with the stage idle" \
	    $(WHITE_BOX_DIR)/forced_open.log && ! grep -qx "BENCH PASS" $(WHITE_BOX_DIR)/forced_open.log; then \
	  echo "white-box forced-open gate: failed as it should"; \
	else echo "white-box forced-open gate: not caught, see $(WHITE_BOX_DIR)/forced_open.log"; status=1; fi; \
	exit $$status
