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

# WHITE-BOX MUTANT RUNS

# The sign-off mutants that outlive the port-only bench are clock-gate enables
# held open, and scripts/plant_mutant.py holds them by their sign-off numbers.
# For tone_engine_lp and the derivative's respin it also holds three
# power-only mutants of the project's own, numbered from 901. Each is planted
# in a copy of the RTL of the design built, and every run of the design file
# on that copy must fail with the message on the mutant's gate. A mutant's
# runs follow one another, and up to MUTANT_JOBS mutants run side by side, each
# on one thread. The bad case plants nothing under a mutant's number
# (WHITE_BOX_NO_OP), which must end in "not caught".
WHITE_BOX_REVISION  = $(strip $(if $(filter .,$(SOURCE_DIR)),1.0,$(if $(filter build/2to1_eco2/source,$(SOURCE_DIR)),3,\
                      $(if $(filter build/lp/source,$(SOURCE_DIR)),lp,\
                      $(if $(filter build/2to1_b/source,$(SOURCE_DIR)),3lp,2)))))
WHITE_BOX_RTL_DIR   = $(patsubst ./%,%,$(SOURCE_DIR)/rtl)
WHITE_BOX_MUTANTS  ?= $(shell python3 scripts/plant_mutant.py --list $(WHITE_BOX_REVISION))
WHITE_BOX_NO_OP    ?=
MUTANTS_DIR        ?= $(BUILD)/white_box_mutants
MUTANT_JOBS        ?= 3
MUTANT_SIM          = timeout 600 poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps -D WHITE_BOX \
                      --top tone_engine_tb

.PHONY: white-box-mutants white-box-mutants-bad

white-box-mutants:
	rm -rf $(MUTANTS_DIR)
	mkdir -p $(MUTANTS_DIR)
	test -n "$(WHITE_BOX_MUTANTS)" || { echo "white-box mutants: none listed for revision $(WHITE_BOX_REVISION)"; exit 1; }
	test -z "$(filter-out $(WHITE_BOX_MUTANTS),$(WHITE_BOX_NO_OP))" \
	  || { echo "white-box mutants: WHITE_BOX_NO_OP=$(WHITE_BOX_NO_OP) is not among $(WHITE_BOX_MUTANTS)"; exit 1; }
	printf '%s\n' $(WHITE_BOX_FILES) > $(MUTANTS_DIR)/files.f
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    clk = [c["period_ns"] for c in d["clocks"] if c["port"] == "clk"][0]; \
	    print("\n".join(f"{a} +period_ns={clk}" for a in d["bench"]["plusargs"]))' $(DESIGN_FILE) \
	    > $(MUTANTS_DIR)/runs.txt || { echo "white-box mutants: no bench runs or clk period in $(DESIGN_FILE)"; exit 1; }
	test $$(wc -l < $(MUTANTS_DIR)/runs.txt) -ge 10 || { echo "white-box mutants: fewer than 10 runs"; exit 1; }

	# plant each mutant in its own copy
	for number in $(WHITE_BOX_MUTANTS); do \
	  dir=$(MUTANTS_DIR)/$$number; no_op=; \
	  test "$$number" = "$(WHITE_BOX_NO_OP)" && no_op=--no-op; \
	  python3 scripts/plant_mutant.py $$no_op $(WHITE_BOX_REVISION) $(WHITE_BOX_RTL_DIR) $$dir $$number \
	    > $$dir.plant.txt || exit 1; \
	  sed -e "s|^$(WHITE_BOX_RTL_DIR)/|$$dir/rtl/|" $(MUTANTS_DIR)/files.f > $$dir/files.f; \
	  test $$(grep -c "^$$dir/rtl/" $$dir/files.f) -eq $(words $(RTL_FILES)) \
	    || { echo "white-box mutants: $$dir/files.f does not take all $(words $(RTL_FILES)) RTL files from the copy"; exit 1; }; \
	done

	# run the bench on each copy
	running=0; \
	for number in $(WHITE_BOX_MUTANTS); do \
	  dir=$(MUTANTS_DIR)/$$number; \
	  ( caught=0; total=0; missed=; \
	    while read -r plusargs; do \
	      name=$$(echo "$$plusargs" | sed -e 's/[+ ]/_/g'); \
	      $(MUTANT_SIM) -f $$dir/files.f $$plusargs < /dev/null > $$dir/$$name.log 2>&1; \
	      total=$$((total + 1)); \
	      if ! grep -qx "BENCH PASS" $$dir/$$name.log && grep -qF -f $$dir/expected.txt $$dir/$$name.log; then \
	        caught=$$((caught + 1)); else missed="$$missed $${plusargs%% *}"; fi; \
	    done < $(MUTANTS_DIR)/runs.txt; \
	    if [ $$total -gt 0 ] && [ $$caught -eq $$total ]; then \
	      echo "mutant $$number: caught by $$caught of $$total runs ($$(cat $$dir/expected.txt))"; \
	    else \
	      echo "mutant $$number: not caught by $$((total - caught)) of $$total runs ($${missed# }), see $$dir"; \
	    fi > $$dir.result.txt ) & \
	  running=$$((running + 1)); \
	  if [ $$running -ge $(MUTANT_JOBS) ]; then wait; running=0; fi; \
	done; \
	wait; \
	status=0; \
	for number in $(WHITE_BOX_MUTANTS); do \
	  cat $(MUTANTS_DIR)/$$number.result.txt 2>/dev/null || echo "mutant $$number: not caught, no result"; \
	  grep -q ": caught by" $(MUTANTS_DIR)/$$number.result.txt 2>/dev/null || status=1; \
	done; \
	exit $$status

# Mutant 13 (release 1.0), or 14 (revisions 2 and 3, tone_engine_lp and the
# respin), left out of its copy.
white-box-mutants-bad:
	mkdir -p $(BUILD)
	number=$$(python3 scripts/plant_mutant.py --list $(WHITE_BOX_REVISION) | cut -d ' ' -f 2); \
	test -n "$$number" || { echo "white-box mutants bad case: no mutant listed"; exit 1; }; \
	if $(MAKE) --no-print-directory white-box-mutants WHITE_BOX_MUTANTS=$$number WHITE_BOX_NO_OP=$$number \
	    MUTANTS_DIR=$(BUILD)/white_box_mutants_bad > $(BUILD)/white_box_mutants_bad.log 2>&1; then \
	  echo "white-box mutants passed their bad input, see $(BUILD)/white_box_mutants_bad.log"; exit 1; \
	fi; \
	if grep "^mutant $$number: not caught" $(BUILD)/white_box_mutants_bad.log; then \
	  echo "white-box mutants failed as they should"; \
	else echo "white-box mutants failed without 'not caught', see $(BUILD)/white_box_mutants_bad.log"; exit 1; fi

# RESET WRITE TRIALS, BAD CASE

# The respin's reset_core run writes a curve knot and a LUT node with rst_n
# falling at every core cycle across the access, and requires that a write
# that completed with PSLVERR changed nothing. Its bad case runs that test on
# a copy of the respin's sources with eco/ack1/rtl.patch taken back out,
# where the core reset clears an acknowledge that the APB side has not seen,
# and must fail on a knot or node that changed under PSLVERR.
RESET_WRITES_BAD_DIR := $(BUILD)/reset_writes_bad

.PHONY: reset-writes-bad

reset-writes-bad:
	test "$(SOURCE_DIR)" = build/2to1_b/source \
	  || { echo "reset-writes-bad: only the respin (DERIVATIVE=2to1_b) has the reset write trials"; exit 1; }
	rm -rf $(RESET_WRITES_BAD_DIR)
	mkdir -p $(RESET_WRITES_BAD_DIR)
	cp -r $(SOURCE_DIR)/rtl $(SOURCE_DIR)/model $(SOURCE_DIR)/tb $(RESET_WRITES_BAD_DIR)/
	patch -R -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(RESET_WRITES_BAD_DIR) < eco/ack1/rtl.patch \
	  || { echo "reset-writes-bad: eco/ack1/rtl.patch does not come back out of the respin's sources"; exit 1; }
	printf '%s\n' macros/fakeregfile_128x64.sv $(patsubst $(SOURCE_DIR)/%,$(RESET_WRITES_BAD_DIR)/%,$(RTL_FILES)) \
	  $(wildcard tb/cells/*.sv) \
	  $(addprefix $(RESET_WRITES_BAD_DIR)/,model/tone_model_pkg.sv tb/tone_bench_pkg.sv tb/tone_engine_tb.sv) \
	  > $(RESET_WRITES_BAD_DIR)/files.f
	clk=$$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    print([c["period_ns"] for c in d["clocks"] if c["port"] == "clk"][0])' $(DESIGN_FILE)) \
	  || { echo "reset-writes-bad: no clk period in $(DESIGN_FILE)"; exit 1; }; \
	poppy sim --timescale 1ns/1ps -f $(RESET_WRITES_BAD_DIR)/files.f --top tone_engine_tb \
	  +test=reset_core +seed=8 +period_ns=$$clk > $(RESET_WRITES_BAD_DIR)/sim.log 2>&1; \
	if grep -qx "BENCH PASS" $(RESET_WRITES_BAD_DIR)/sim.log; then \
	  echo "reset write trials passed the sources without the fix, see $(RESET_WRITES_BAD_DIR)/sim.log"; exit 1; fi; \
	if grep -m 3 "after a write of .* that completed with PSLVERR at rst_n step\|is .*, expected" \
	    $(RESET_WRITES_BAD_DIR)/sim.log; then \
	  echo "reset write trials failed on the sources without the fix, as they should"; \
	else echo "reset write trials failed without a knot or pixel message, see $(RESET_WRITES_BAD_DIR)/sim.log"; exit 1; fi
