SIGNOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(SIGNOFF_ROOT)/tools/scan.mk

# FINAL LAYOUT

FINAL_LAYOUT  ?= $(LAYOUT_RESULTS)/6_final.odb
FINAL_SPEF    ?= $(LAYOUT_RESULTS)/6_final.spef
FINAL_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v

SIGNOFF_THREADS ?= 4
SIGNOFF_TIMEOUT ?= 1200
SIGNOFF_WORK    := $(SIGNOFF_ROOT)/$(or $(BUILD),build)/final_checks
CASES           := $(SIGNOFF_ROOT)/tests/cases

# Each check is a script in a layout session of its own, logged as final_NAME.
final_check = timeout $(SIGNOFF_TIMEOUT) $(LAYOUT_MAKE) run NUM_CORES=$(SIGNOFF_THREADS) \
  RUN_SCRIPT=$(SIGNOFF_ROOT)/scripts/$(1).tcl RUN_LOG_NAME_STEM=final_$(1) FINAL_LAYOUT=$(abspath $(FINAL_LAYOUT))

.PHONY: signoff-scripts signoff-scripts-bad signoff-vt signoff-utilization signoff-clocks \
  signoff-pins signoff-scan-chains signoff-scan-shift

signoff-vt:
	$(call final_check,check_vt_share)

signoff-utilization:
	$(call final_check,check_utilization)

signoff-pins:
	$(call final_check,check_pin_sides)

signoff-scan-chains:
	$(call final_check,check_scan_chains)

# CLOCK ARRIVAL

# One corner is loaded in each session, because a session with several mixes
# their latencies.
CLOCK_MODES   ?= func shift
CLOCK_CORNERS ?= slow fast

signoff-clocks:
	status=0; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    if [ $$mode = func ]; then sdc=$(LAYOUT_SDC); else sdc=$(LAYOUT_SHIFT_SDC); fi; \
	    $(if $(CLOCK_SDC),sdc=$(abspath $(CLOCK_SDC));) \
	    $(call final_check,report_clock_arrival) RUN_LOG_NAME_STEM=final_clocks_$${mode}_$$corner \
	      CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_SDC=$$sdc FINAL_SPEF=$(abspath $(FINAL_SPEF)) \
	      || status=1; \
	  done; \
	done; \
	exit $$status

# MACRO CLOCKS

# Where the SRAM clock pins are behind gates, each pin's transition against
# the macro's 227 ps, its arrival against the registers on its port and each
# histogram bank's rclk to wclk skew, one corner a session.
MACRO_CLOCK_CORNERS ?= slow fast

.PHONY: signoff-macro-clocks
signoff-macro-clocks:
	status=0; \
	for corner in $(MACRO_CLOCK_CORNERS); do \
	  $(call final_check,report_macro_clocks) RUN_LOG_NAME_STEM=final_macro_clocks_$$corner \
	    CLOCK_CORNER=$$corner CLOCK_SDC=$(LAYOUT_SDC) FINAL_SPEF=$(abspath $(FINAL_SPEF)) || status=1; \
	done; \
	exit $$status

# HISTOGRAM LOOP

# The loop's setup slack at the slow corner on any stage's database, with the
# extracted wires once routed (LOOP_SPEF), else the global route's.
LOOP_LAYOUT ?= $(FINAL_LAYOUT)
LOOP_SPEF   ?= $(FINAL_SPEF)

.PHONY: loop-slack
loop-slack:
	$(call final_check,report_loop_slack) RUN_LOG_NAME_STEM=final_loop_$(basename $(notdir $(LOOP_LAYOUT))) \
	  FINAL_LAYOUT=$(abspath $(LOOP_LAYOUT)) CLOCK_SDC=$(LAYOUT_SDC) $(if $(LOOP_SPEF),FINAL_SPEF=$(abspath $(LOOP_SPEF)))

# SCAN SHIFT

# The chain table comes from the netlist under test. The kit ships its cell
# models in RVT only, so a run-time copy is renamed to each flavour in use.
# The run passes on the bench's pass line alone, so that a run cut short
# fails too.
ASAP7_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELL_GROUPS  := AO INVBUF OA SEQ SIMPLE
SCAN_FLAVOURS     := L SL
SCAN_WORK          = $(SIGNOFF_WORK)/scan_shift

signoff-scan-shift:
	rm -rf $(SCAN_WORK)
	mkdir -p $(SCAN_WORK)
	set -e; for flavour in $(SCAN_FLAVOURS); do \
	  for group in $(SCAN_CELL_GROUPS); do \
	    model=$$(ls $(ASAP7_CELL_MODELS)/asap7sc7p5t_$${group}_RVT_TT_*.v); \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model; \
	  done; \
	done > $(SCAN_WORK)/cells.v
	python3 $(SIGNOFF_ROOT)/scripts/scan_chain_table.py $(FINAL_NETLIST) $(SCAN_WORK)/chains.hex \
	  > $(SCAN_WORK)/chains.txt; status=$$?; cat $(SCAN_WORK)/chains.txt; exit $$status
	cd $(SCAN_WORK) && timeout $(SIGNOFF_TIMEOUT) $(SCAN_SIMULATOR) cells.v \
	  $(SIGNOFF_ROOT)/macros/fakeregfile_128x64.sv $(abspath $(FINAL_NETLIST)) \
	  $(SIGNOFF_ROOT)/tb/scan_shift_tb.sv +chains=chains.hex > shift.log 2>&1; \
	  status=$$?; grep -v -i "warning" shift.log | tail -20; \
	  test $$status -eq 0 && grep -q "^scan shift: all 16 chains passed" shift.log \
	  || { echo "scan shift failed (simulator exit $$status), see $(SCAN_WORK)/shift.log"; exit 1; }

# SPARE CELLS

# The derivative's spare cell groups, their kinds, ties and reach. Its grid
# of 8 x 4 points gives 27 groups, five points over the macros sharing a
# group with a neighbour.
SPARE_GROUPS ?= 27

# Revision 3 used some of them, as its change file lists. It is passed empty
# otherwise, so that none comes in from the environment.
ifeq ($(ECO),eco2)
SPARE_CHANGE = $(ECO2_RESULTS)/eco2_change.txt
else
SPARE_CHANGE =
endif

.PHONY: spare-report
spare-report:
	$(call final_check,report_spare_cells) SPARE_GROUPS=$(SPARE_GROUPS) SPARE_CHANGE=$(SPARE_CHANGE)

# FLOORPLAN OF RUN 74

# The compact strip's second layout keeps run 74's floorplan: its placed
# design must have run 74's die, rows, macros and pins. Run 66's placed
# design, in release 1.0's outline, is its bad case (signoff-scripts-bad).
RUN74_PLACED_DEF  = build/compact/layout/results/asap7/tone_engine/base/3_place.odb.def
FLOORPLAN_RUN74_DEF ?= $(LAYOUT_RESULTS)/3_place.odb.def

.PHONY: floorplan-run74
floorplan-run74:
	test -f $(RUN74_PLACED_DEF) || $(MAKE) --no-print-directory check-floorplan COMPACT=1
	$(LAYOUT_MAKE) 3_place.odb.def
	python3 $(SIGNOFF_ROOT)/scripts/compare_floorplans.py $(FLOORPLAN_RUN74_DEF) $(RUN74_PLACED_DEF)

# COPY PATHS

# The register file's copy paths on the final layout at FF. A copy needs no
# hold cell at the routed ECO's 13.5 ps when its skew less its reconvergence
# credit is at most the flop's clock to output and the inverter (44.8 ps, the
# median on run 74) less the flop's hold time (6.1 ps), the clock's 10 ps of
# hold uncertainty and the margin: 15 ps. A quarter of run 72's 1,720 hold
# cells on the register file's inputs may be over. Run 74 is its bad case
# (signoff-scripts-bad).
COPY_CHECK_LIMIT    := 15
COPY_CHECK_OVER_MAX := 430
RUN74_FINAL_ODB     := build/compact/layout/results/asap7/tone_engine/base/6_final.odb
RUN74_FINAL_SPEF    := build/compact/layout/results/asap7/tone_engine/base/6_final.spef

.PHONY: copy-paths-check
copy-paths-check:
	mkdir -p $(SIGNOFF_WORK)
	$(MAKE) --no-print-directory copy-paths COPY_LAYOUT=$(abspath $(or $(COPY_CHECK_ODB),$(FINAL_LAYOUT))) \
	  COPY_SPEF=$(abspath $(or $(COPY_CHECK_SPEF),$(FINAL_SPEF))) COPY_EXTRACT= COPY_CORNER=fast \
	  COPY_TABLE=$(SIGNOFF_WORK)/copy_paths_fast.txt COPY_LOG=final_copy_paths \
	  COPY_SKEW_LIMIT=$(COPY_CHECK_LIMIT) COPY_OVER_MAX=$(COPY_CHECK_OVER_MAX)

# POWER RECOVERY

# The routed ECO's change table is checked against the final layout. Each
# changed cell must stand with its new master and keep RECOVERY_CHECK_MARGIN
# of setup through it at the slow corner in both modes, with the count
# registers at the loop's target as in the ECO. recovery-report gives the
# same table without the margin.
RECOVERY_TABLE ?= $(LAYOUT_RESULTS)/5_4_power_recovery.tsv
RECOVERY_PICK  ?= $(SIGNOFF_WORK)/bad/recovery_pick.tsv

# The routed ECO's setup margin, which its hold repair keeps too.
RECOVERY_CHECK_MARGIN := 55

recovery_run = $(call final_check,recovery_report) FINAL_SPEF=$(abspath $(FINAL_SPEF)) \
  RECOVERY_FUNC_SDC=$(LAYOUT_SDC) RECOVERY_SHIFT_SDC=$(LAYOUT_SHIFT_SDC)

.PHONY: recovery-report recovery-check recovery-bad-case
recovery-report:
	$(recovery_run) RECOVERY_TABLE=$(abspath $(RECOVERY_TABLE))

recovery-check:
	$(recovery_run) RUN_LOG_NAME_STEM=final_recovery_check RECOVERY_TABLE=$(abspath $(RECOVERY_TABLE)) \
	  RECOVERY_MARGIN=$(RECOVERY_CHECK_MARGIN)

# The bad case is a copy of the final DEF with one cell sized down to its
# weakest allowed master, and a copy of the change table with that cell
# added. The script picks the cell on the worst function setup paths at the
# slow corner, and only one that falls under the margin. The DEF escapes
# brackets in names, so the name is escaped once more for sed.
RECOVERY_BAD_DEF   = $(SIGNOFF_WORK)/bad/recovery.def
RECOVERY_BAD_TABLE = $(SIGNOFF_WORK)/bad/recovery.tsv

recovery-bad-case:
	mkdir -p $(dir $(RECOVERY_PICK))
	rm -f $(RECOVERY_PICK) $(RECOVERY_BAD_DEF) $(RECOVERY_BAD_TABLE)
	$(recovery_run) RUN_LOG_NAME_STEM=final_recovery_pick FINAL_LAYOUT=$(abspath $(LAYOUT_RESULTS))/6_final.def \
	  RECOVERY_TABLE=$(abspath $(RECOVERY_TABLE)) RECOVERY_MARGIN=$(RECOVERY_CHECK_MARGIN) RECOVERY_PICK=$(abspath $(RECOVERY_PICK))
	IFS="$$(printf '\t')" read -r name old new before after < $(RECOVERY_PICK); \
	pattern=$$(printf '%s\n' "$$name" | sed -e 's/[][\.*^$$]/\\&/g'); \
	sed -e "s/^\( *- $$pattern \)$$old /\1$$new /" $(LAYOUT_RESULTS)/6_final.def > $(RECOVERY_BAD_DEF); \
	test "$$(grep -c -F -- "- $$name $$new " $(RECOVERY_BAD_DEF))" = 1 \
	  || { echo "recovery bad case: $$name is not $$new once in $(RECOVERY_BAD_DEF)"; exit 1; }
	cat $(RECOVERY_TABLE) $(RECOVERY_PICK) > $(RECOVERY_BAD_TABLE)

# ALL CHECKS

SIGNOFF_CHECKS = signoff-vt signoff-utilization signoff-clocks signoff-pins signoff-scan-chains \
  signoff-scan-shift $(if $(filter 2to1 2to1_b,$(DERIVATIVE)),spare-report) \
  $(if $(filter 1 b c,$(LP) $(COMPACT))$(filter 2to1_b,$(DERIVATIVE)),signoff-macro-clocks loop-slack) \
  $(if $(filter 2to1_b,$(DERIVATIVE)),copy-paths-check recovery-check constant-tree-slew)

signoff-scripts:
	status=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status

# BAD INPUTS

# Each check must fail on its case, with the message that names the fault.
# Revision 3 has no floorplan of its own, so its floorplan cases are made from
# run 57's and checked in the derivative's session.
ifeq ($(ECO),eco2)
BAD_FLOORPLAN_DEF = $(START_RESULTS)/2_floorplan.odb.def
BAD_FLOORPLAN_ARGS = ECO=
else
BAD_FLOORPLAN_DEF = $(LAYOUT_RESULTS)/2_floorplan.odb.def
BAD_FLOORPLAN_ARGS =
endif

# The compact strip's floorplan check must fail judged against release 1.0's
# 54%, on run 66's placement in release 1.0's outline, and with a west pin or
# an east pin moved by one M4 track.
COMPACT_PLACED_DEF = $(LAYOUT_RESULTS)/3_place.odb.def
RUN66_PLACED_DEF   = build/lp/layout/results/asap7/tone_engine/base/3_place.odb.def
pin_moved = awk -v pin="$(1)" '/^PINS/ {inside = 1} inside && $$1 == "-" {found = ($$2 == pin)} \
  found && /(PLACED|FIXED)/ && !done {sub(/\( [-0-9]+ [-0-9]+ \)/, "( " $$4 " " $$5 + 48 " )"); done = 1} {print}'
COMPACT_FLOORPLAN_BAD = \
	must_fail floorplan_54 "FAIL utilization: .*target 54%" check-floorplan CORE_TARGET_UTILIZATION=54; \
	test -f $(RUN66_PLACED_DEF) || $(MAKE) --no-print-directory check-floorplan LP=1 COMPACT= > /dev/null; \
	must_fail floorplan_run66 "FAIL outline: die 289.872 x 73.440 um" check-floorplan \
	  CHECK_FLOORPLAN_DEF=$(abspath $(RUN66_PLACED_DEF)); \
	$(call pin_moved,apb_irq) $(COMPACT_PLACED_DEF) > $(SIGNOFF_WORK)/bad/west_pin_moved.def; \
	must_fail floorplan_west_pin "FAIL pin positions: apb_irq at" check-floorplan \
	  CHECK_FLOORPLAN_DEF=$(SIGNOFF_WORK)/bad/west_pin_moved.def; \
	$(call pin_moved,m_axis_out0_tvalid) $(COMPACT_PLACED_DEF) > $(SIGNOFF_WORK)/bad/east_pin_moved.def; \
	must_fail floorplan_east_pin "FAIL pin positions: m_axis_out0_tvalid at" check-floorplan \
	  CHECK_FLOORPLAN_DEF=$(SIGNOFF_WORK)/bad/east_pin_moved.def;

# The third layout's recovery check must fail on the cell that
# recovery-bad-case sizes down, with a message that names the step.
RECOVERY_BAD = \
	if $(MAKE) --no-print-directory recovery-bad-case > $(SIGNOFF_WORK)/bad/recovery_case.log 2>&1; then \
	  IFS="$$(printf '\t')" read -r name old new before after < $(RECOVERY_PICK); \
	  must_fail recovery "FAIL recovery: .*, $$old to $$new, .* under $(RECOVERY_CHECK_MARGIN) ps" recovery-check \
	    FINAL_LAYOUT=$(RECOVERY_BAD_DEF) RECOVERY_TABLE=$(RECOVERY_BAD_TABLE); \
	else \
	  grep "FAIL\|recovery bad case" $(SIGNOFF_WORK)/bad/recovery_case.log; echo "recovery bad case not made"; status=1; \
	fi;

signoff-scripts-bad:
	mkdir -p $(SIGNOFF_WORK)/bad
	status=0; \
	must_fail() { \
	  name=$$1; pattern=$$2; shift 2; \
	  if $(MAKE) --no-print-directory "$$@" > $(SIGNOFF_WORK)/bad/$$name.log 2>&1; then \
	    echo "$$name passed its bad input"; status=1; \
	  elif ! grep -q -- "$$pattern" $(SIGNOFF_WORK)/bad/$$name.log; then \
	    echo "$$name failed without '$$pattern'"; status=1; \
	  else \
	    echo "$$name failed as it should:"; grep -m 3 -- "$$pattern" $(SIGNOFF_WORK)/bad/$$name.log; \
	  fi; \
	}; \
	must_fail vt "FAIL vt: SLVT" signoff-vt FINAL_LAYOUT=$(CASES)/vt_share_bad.def; \
	must_fail utilization "FAIL utilization: no core" signoff-utilization FINAL_LAYOUT=$(CASES)/utilization_bad.def; \
	must_fail clocks "FAIL clocks: no registers on pclk" signoff-clocks CLOCK_MODES=func CLOCK_CORNERS=slow \
	  CLOCK_SDC=$(CASES)/clock_arrival_bad.sdc; \
	must_fail pins "FAIL pins: m_axis_out0_tvalid on west" signoff-pins FINAL_LAYOUT=$(CASES)/pin_sides_bad.def; \
	must_fail scan_chains "FAIL chain ends" signoff-scan-chains FINAL_LAYOUT=$(CASES)/scan_chains_bad.def; \
	must_fail scan_shift "scan shift: 1 of 16 chains failed" signoff-scan-shift FINAL_NETLIST=$(CASES)/scan_shift_bad.v \
	  SCAN_WORK=$(SIGNOFF_WORK)/bad/scan_shift; \
	must_fail congestion "FAIL congestion: line 7 not understood" congestion-report \
	  CONGESTION_REPORT=$(CASES)/congestion_bad.rpt; \
	rm -rf $(SIGNOFF_WORK)/bad/grade_files; mkdir -p $(SIGNOFF_WORK)/bad/grade_files/constraints; \
	sed -e 's/0\.833/0.941/' $(SIGNOFF_ROOT)/design_1200.json > $(SIGNOFF_WORK)/bad/grade_files/design_1200.json; \
	cp $(SIGNOFF_ROOT)/constraints/tone_engine_1200_func.sdc $(SIGNOFF_WORK)/bad/grade_files/constraints/; \
	must_fail grade_files "FAIL grade files: .*design_1200.json differs" grade-files-check \
	  GRADE_FILES_DIR=$(SIGNOFF_WORK)/bad/grade_files; \
	must_fail views_sdc "FAIL views sdc: the SDC sources /opt/signoff/sdc.tcl" views-sdc-check \
	  VIEW_SDC_ALONE=$(LAYOUT_SDC) SDC_CHECK_DIR=$(SIGNOFF_WORK)/bad/views_sdc; \
	must_fail views "FAIL views: 1 differences over" views-compare \
	  MODEL_TABLE=$(CASES)/view_model_bad.txt BLOCK_TABLE=$(CASES)/view_block_case.txt; \
	$(if $(filter 2to1 2to1_b,$(DERIVATIVE)),must_fail spare_cells "FAIL spare: spare_g01 has no oai22" spare-report \
	  FINAL_LAYOUT=$(CASES)/spare_cells_bad.def SPARE_GROUPS=2 SPARE_CHANGE=;) \
	$(if $(filter 2to1 2to1_b,$(DERIVATIVE)),sed -e '/u_lut_bank5.u_macro fakeregfile/s/ FS + HALO/ N + HALO/' \
	  $(BAD_FLOORPLAN_DEF) > $(SIGNOFF_WORK)/bad/floorplan_bad.def; \
	  must_fail floorplan "FAIL macro u_lut_banks.u_lut_bank5.u_macro" check-floorplan $(BAD_FLOORPLAN_ARGS) \
	  CHECK_FLOORPLAN_STAGE=2_floorplan CHECK_FLOORPLAN_DEF=$(SIGNOFF_WORK)/bad/floorplan_bad.def; \
	  sed -e '/u_lut_bank5.u_macro fakeregfile/s/( 50976 2184 )/( 32400 2184 )/' \
	  $(BAD_FLOORPLAN_DEF) > $(SIGNOFF_WORK)/bad/floorplan_overlap.def; \
	  must_fail floorplan_overlap "FAIL macro legality: .*overlaps" check-floorplan $(BAD_FLOORPLAN_ARGS) \
	  CHECK_FLOORPLAN_STAGE=2_floorplan CHECK_FLOORPLAN_DEF=$(SIGNOFF_WORK)/bad/floorplan_overlap.def;) \
	$(if $(filter 1 b c,$(COMPACT)),$(COMPACT_FLOORPLAN_BAD)) \
	$(if $(filter b c,$(COMPACT)),test -f $(RUN66_PLACED_DEF) || $(MAKE) --no-print-directory check-floorplan LP=1 COMPACT= > /dev/null; \
	  must_fail floorplan_run74 "FAIL floorplan compare: .* differences" floorplan-run74 \
	  FLOORPLAN_RUN74_DEF=$(abspath $(RUN66_PLACED_DEF));) \
	$(if $(filter b c,$(COMPACT))$(filter 2to1_b,$(DERIVATIVE)), \
	  test -f $(RUN74_FINAL_ODB) || $(MAKE) --no-print-directory final COMPACT=1 COMPACT_TRIAL= DERIVATIVE= > /dev/null; \
	  must_fail copy_paths "FAIL copy paths: .* copy paths have skew less credit over" copy-paths-check \
	  COPY_CHECK_ODB=$(abspath $(RUN74_FINAL_ODB)) COPY_CHECK_SPEF=$(abspath $(RUN74_FINAL_SPEF));) \
	$(if $(filter 1 b c,$(LP) $(COMPACT))$(filter 2to1_b,$(DERIVATIVE)),sed -e '/u_lut_bank3.u_read_gate.u_icg ICG/s/ ICG[0-9A-Za-z]*_ASAP7_75t_[A-Z]* / ICGx1_ASAP7_75t_L /' \
	  $(LAYOUT_RESULTS)/6_final.def > $(SIGNOFF_WORK)/bad/macro_gate_small.def; \
	  must_fail macro_clocks "FAIL macro clocks: u_lut_banks.u_lut_bank3.u_macro/rclk transition" signoff-macro-clocks \
	  MACRO_CLOCK_CORNERS=slow FINAL_LAYOUT=$(SIGNOFF_WORK)/bad/macro_gate_small.def;) \
	$(if $(filter c,$(COMPACT))$(filter 2to1_b,$(DERIVATIVE)),$(RECOVERY_BAD) \
	  if $(MAKE) --no-print-directory constant-tree-slew-bad > $(SIGNOFF_WORK)/bad/constant_trees.log 2>&1; then \
	    grep "failed as they should" $(SIGNOFF_WORK)/bad/constant_trees.log; \
	  else \
	    tail -3 $(SIGNOFF_WORK)/bad/constant_trees.log; echo "constant trees bad case not seen to fail"; status=1; \
	  fi;) \
	$(if $(filter eco2,$(ECO)),grep -v '^map spare_g15_and2_0 ' $(SPARE_CHANGE) \
	  > $(SIGNOFF_WORK)/bad/spare_change_unlisted.txt; \
	  must_fail spare_unlisted "spare spare_g15_and2_0 is used but the change does not list it" spare-report \
	  SPARE_CHANGE=$(SIGNOFF_WORK)/bad/spare_change_unlisted.txt;) \
	$(if $(filter 2to1_b,$(DERIVATIVE)),$(PIN_TABLE_RUN57_BAD)) \
	exit $$status

# LINES NOT COVERED

# The sign-off configurations exclude no line from coverage (see the shared
# configuration's COVERAGE). The one line that no input reaches is named by
# file and line for each configuration in signoff/uncovered/NAME.txt, and the
# sign-off's list of lines not covered must hold exactly the named lines. The
# list is read from the whole sign-off run, or from CI's run of the coverage
# check (UNCOVERED_LIST). The bad case adds the HIST_WAIT line of the same
# form, as if the bench had stopped reaching it.
UNCOVERED_NAMED ?= signoff/uncovered/$(basename $(notdir $(CONFIG))).txt
UNCOVERED_LIST  ?= $(BUILD)/signoff/full/coverage/uncovered.txt

.PHONY: coverage-uncovered coverage-uncovered-bad

coverage-uncovered:
	python3 scripts/check_uncovered.py $(UNCOVERED_NAMED) $(UNCOVERED_LIST)

coverage-uncovered-bad:
	mkdir -p $(BUILD)/coverage_uncovered_bad
	file=$$(grep -v '^#' $(UNCOVERED_NAMED) | head -n 1 | cut -f 1 | cut -d : -f 1); \
	line=$$(grep -n -x ' *end else if (!request_seen)' $$file | cut -d : -f 1); \
	test -n "$$line" || { echo "coverage-uncovered-bad: no HIST_WAIT line in $$file"; exit 1; }; \
	{ grep -v '^#' $(UNCOVERED_NAMED); \
	  printf '%s:%s\tregister_file\telsif\tend else if (!request_seen)\n' $$file $$line; } \
	  > $(BUILD)/coverage_uncovered_bad/uncovered.txt
	if python3 scripts/check_uncovered.py $(UNCOVERED_NAMED) $(BUILD)/coverage_uncovered_bad/uncovered.txt \
	    > $(BUILD)/coverage_uncovered_bad/check.log 2>&1; then \
	  echo "coverage-uncovered passed its bad input, see $(BUILD)/coverage_uncovered_bad"; exit 1; fi
	grep "not covered and not named" $(BUILD)/coverage_uncovered_bad/check.log \
	  && echo "coverage-uncovered failed as it should"
