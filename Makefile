# Tone rendition engine: checks, synthesis, layout and sign-off.

.DEFAULT_GOAL := help

BUILD     := build
CONFIG    := signoff/tone_engine.toml
DESIGN_FILE := design.json
FUNC_SDC  := constraints/tone_engine_func.sdc
SHIFT_SDC := constraints/tone_engine_shift.sdc
CLK_PERIOD_PS := 941

# SPEED GRADES

# With no grade named, every target builds release 1.0 at 941 ps. GRADE=1200
# builds the 833 ps grade of the same RTL in a build folder of its own, from
# its own sign-off configuration, flow settings and function-mode constraints.
GRADES := 1200
GRADE  ?=
ifeq ($(GRADE),1200)
BUILD       := build/1200
CONFIG      := signoff/tone_engine_1200.toml
DESIGN_FILE := design_1200.json
FUNC_SDC    := constraints/tone_engine_1200_func.sdc
FLOW_CONFIG := flow/config_1200.mk
CLK_PERIOD_PS := 833
else ifneq ($(GRADE),)
$(error GRADE=$(GRADE) is not a grade of this block; grades: $(GRADES))
endif

# REVISION 2

# ECO=eco1 builds block revision 2, which adds the histogram window, in
# build/eco1. The patches in eco/eco1 are applied in order to a copy of
# release 1.0's RTL, model and bench, and that copy is revision 2's source.
# It is synthesized whole with release 1.0's settings, and its layout is an
# ECO on release 1.0's routed database (flow/eco1.mk).
ECOS       := eco1 eco2
ECO        ?=
SOURCE_DIR := .
ifeq ($(ECO),eco1)
ifneq ($(GRADE)$(DERIVATIVE)$(LP),)
$(error ECO=eco1 is a revision of release 1.0, and no speed grade, derivative or power layout has it)
endif
BUILD       := build/eco1
CONFIG      := signoff/tone_engine_eco1.toml
DESIGN_FILE := design_eco1.json
SOURCE_DIR  := $(BUILD)/source
ECO_PATCHES := eco/eco1/model.patch eco/eco1/rtl.patch eco/eco1/bench.patch
include $(SOURCE_DIR)/files.mk
else ifeq ($(ECO),eco2)
ifneq ($(DERIVATIVE),2to1)
$(error ECO=eco2 is revision 3 of the 2:1 derivative: name DERIVATIVE=2to1 too)
endif
else ifneq ($(ECO),)
$(error ECO=$(ECO) is not an ECO of this block; ECOs: $(ECOS))
endif

# THE 2:1 DERIVATIVE

# DERIVATIVE=2to1 lays revision 2 out anew in the parent's 2:1 slot, with
# spare cells, in build/2to1. Its sources and synthesis are revision 2's, in
# build/eco1, as the ECO builds them; its flow settings are its own.
#
# DERIVATIVE=2to1 ECO=eco2 builds block revision 3, the commit interrupt, in
# build/2to1_eco2: the patches in eco/eco2 are applied after those in
# eco/eco1, revision 3 is synthesized whole with release 1.0's settings, and
# its layout is a metal-only change of the derivative's routed database on
# its spare cells (flow/eco2.mk).
#
# DERIVATIVE=2to1_b is the derivative's respin, tone_engine_2to1_b: revision
# 3 in function with the acknowledge kept through a core reset, synthesized
# whole from release 1.0's RTL with the patches in eco/eco1, eco/eco2,
# eco/lp1 and eco/ack1 applied in that order, laid out anew in run
# 57's slot and pins with the power recovery's SRAM clock gates, the
# register file's branches, the compact strip's routed ECO with the power
# recovery, and fresh spare cells, in build/2to1_b (flow/config_2to1_b.mk).
# Its trials take DERIVATIVE_TRIAL, in build/2to1_b_trialN.
DERIVATIVES := 2to1 2to1_b
DERIVATIVE  ?=
ifeq ($(DERIVATIVE),2to1_b)
ifneq ($(GRADE)$(ECO),)
$(error DERIVATIVE=2to1_b is revision 3 laid out anew in the 2:1 slot, and takes no GRADE or ECO)
endif
VIEW_NAME   := tone_engine_2to1
BUILD       := build/2to1_b$(if $(DERIVATIVE_TRIAL),_trial$(DERIVATIVE_TRIAL))
SYNTH_BUILD := build/2to1_b
CONFIG      := signoff/tone_engine_2to1_b.toml
DESIGN_FILE := design_2to1_b.json
FLOW_CONFIG := flow/config_2to1_b.mk
LAYOUT_CONFIG_PARENTS := $(abspath flow/config_2to1.mk)
LAYOUT_FLOORPLAN_HOOKS := $(addprefix $(CURDIR)/flow/,macros_2to1.tcl floorplan_2to1.tcl pins.tcl spare_cells.tcl \
  floorplan_2to1_b.tcl crossbar_band.tcl)
SOURCE_DIR  := build/2to1_b/source
ECO_PATCHES := eco/eco1/model.patch eco/eco1/rtl.patch eco/eco1/bench.patch \
               eco/eco2/model.patch eco/eco2/rtl.patch eco/eco2/bench.patch \
               eco/lp1/rtl.patch eco/lp1/bench.patch \
               eco/ack1/model.patch eco/ack1/rtl.patch eco/ack1/bench.patch
export RESPIN_NETLIST := $(abspath build/2to1_b)/synth/tone_engine.v
include $(SOURCE_DIR)/files.mk
else ifeq ($(DERIVATIVE),2to1)
ifneq ($(GRADE),)
$(error DERIVATIVE=2to1 is revision 2 in a slot of its own, and takes no GRADE)
endif
VIEW_NAME   := tone_engine_2to1
FLOW_CONFIG := flow/config_2to1.mk
LAYOUT_FLOORPLAN_HOOKS := $(addprefix $(CURDIR)/flow/,macros_2to1.tcl floorplan_2to1.tcl pins.tcl spare_cells.tcl)
ifeq ($(ECO),eco2)
BUILD       := build/2to1_eco2
CONFIG      := signoff/tone_engine_2to1_eco2.toml
DESIGN_FILE := design_eco2.json
SOURCE_DIR  := build/2to1_eco2/source
ECO_PATCHES := eco/eco1/model.patch eco/eco1/rtl.patch eco/eco1/bench.patch \
               eco/eco2/model.patch eco/eco2/rtl.patch eco/eco2/bench.patch
else
BUILD       := build/2to1
SYNTH_BUILD := build/eco1
CONFIG      := signoff/tone_engine_2to1.toml
DESIGN_FILE := design_eco1.json
SOURCE_DIR  := build/eco1/source
ECO_PATCHES := eco/eco1/model.patch eco/eco1/rtl.patch eco/eco1/bench.patch
endif
include $(SOURCE_DIR)/files.mk
else ifneq ($(DERIVATIVE),)
$(error DERIVATIVE=$(DERIVATIVE) is not a derivative of this block; derivatives: $(DERIVATIVES))
endif

# POWER RECOVERY

# LP=1 builds tone_engine_lp, revision 2 in function with each SRAM clock pin
# behind a gate opened by its access, four LUT banks read for each pixel and
# the read registers clocked only for the banks read, in build/lp. The patches
# in eco/lp1 are applied after those in eco/eco1 (its bench patch changes the
# white-box part only), the RTL is synthesized whole with release 1.0's
# settings, and it is laid out anew with release 1.0's flow in release 1.0's
# outline and pins (flow/config_lp.mk).
#
# LP=base lays revision 2's synthesis out the same way, as the reference for
# the margins, in build/lp_base. LP=gates and LP=reads lay out the first steps
# of the change (eco/lp1/steps: the wrapper's gates, then the four-bank read)
# in build/lp_gates and build/lp_reads, for the power study.
LPS := 1 base gates reads
LP  ?=
ifneq ($(LP),)
ifneq ($(filter $(LP),$(LPS)),$(LP))
$(error LP=$(LP) is not a layout of the power recovery; LP takes: $(LPS))
endif
ifneq ($(GRADE)$(ECO)$(DERIVATIVE),)
$(error LP=$(LP) is revision 2 laid out anew in release 1.0's outline, and takes no GRADE, ECO or DERIVATIVE)
endif
FLOW_CONFIG := flow/config_lp.mk
LP_PATCHES  := eco/eco1/model.patch eco/eco1/rtl.patch eco/eco1/bench.patch
ifeq ($(LP),1)
BUILD       := build/lp
CONFIG      := signoff/tone_engine_lp.toml
DESIGN_FILE := design_lp.json
SOURCE_DIR  := build/lp/source
ECO_PATCHES := $(LP_PATCHES) eco/lp1/rtl.patch eco/lp1/bench.patch
else ifeq ($(LP),base)
BUILD       := build/lp_base
SYNTH_BUILD := build/eco1
CONFIG      := signoff/study/tone_engine_lp_base.toml
DESIGN_FILE := design_eco1.json
SOURCE_DIR  := build/eco1/source
ECO_PATCHES := $(LP_PATCHES)
else
BUILD       := build/lp_$(LP)
CONFIG      := signoff/study/tone_engine_lp_$(LP).toml
DESIGN_FILE := design_eco1.json
SOURCE_DIR  := build/lp_$(LP)/source
ECO_PATCHES := $(LP_PATCHES) eco/lp1/steps/$(LP).patch
endif
export LP_NETLIST := $(abspath $(or $(SYNTH_BUILD),$(BUILD)))/synth/tone_engine.v
include $(SOURCE_DIR)/files.mk
endif

# THE COMPACT STRIP

# COMPACT=1 lays tone_engine_lp's synthesis (build/lp) out anew in the
# parent's shorter slot, 266.544 x 73.440 um, with the same ports, pin edges
# and height, in build/compact (flow/config_compact.mk). Its sources, bench
# and netlist are the power recovery's, so it has no patch of its own.
# COMPACT_TRIAL=N rebuilds an earlier floorplan trial in build/compact_trialN,
# and COMPACT_TRIAL=72 the kept floorplan with release 1.0's routed ECO
# margins (run 72), the baseline of the hold recovery.
#
# COMPACT=b lays the same netlist out once more in the same slot and
# floorplan, with the register file's copies under one branch of the clock
# tree per group and release 1.0's routed ECO hold margin, as
# tone_engine_compact_b, in build/compact_b (flow/config_compact_b.mk).
# COMPACT_TRIAL=N with it rebuilds an earlier tree trial in
# build/compact_b_trialN.
#
# COMPACT=c is the third layout, tone_engine_compact_c, in build/compact_c
# (flow/config_compact_c.mk): the second layout's netlist, slot and branches
# with a leaner tree below each branch and a power recovery in the routed
# ECO. Its trials take COMPACT_TRIAL too, in build/compact_c_trialN.
COMPACT ?=
ifneq ($(COMPACT),)
ifeq ($(filter $(COMPACT),1 b c),)
$(error COMPACT=$(COMPACT): the compact strip is COMPACT=1, its second and third layouts COMPACT=b and c)
endif
ifneq ($(GRADE)$(ECO)$(DERIVATIVE)$(LP),)
$(error COMPACT=$(COMPACT) is tone_engine_lp in a slot of its own, and takes no GRADE, ECO, DERIVATIVE or LP)
endif
ifeq ($(COMPACT),b)
BUILD       := build/compact_b$(if $(COMPACT_TRIAL),_trial$(COMPACT_TRIAL))
CONFIG      := signoff/tone_engine_compact_b.toml
FLOW_CONFIG := flow/config_compact_b.mk
else ifeq ($(COMPACT),c)
BUILD       := build/compact_c$(if $(COMPACT_TRIAL),_trial$(COMPACT_TRIAL))
CONFIG      := signoff/tone_engine_compact_c.toml
FLOW_CONFIG := flow/config_compact_c.mk
LAYOUT_CONFIG_PARENTS := $(abspath flow/config_compact_b.mk flow/config_compact.mk flow/config_lp.mk)
else
BUILD       := build/compact$(if $(COMPACT_TRIAL),_trial$(COMPACT_TRIAL))
CONFIG      := signoff/tone_engine_compact.toml
FLOW_CONFIG := flow/config_compact.mk
endif
SYNTH_BUILD := build/lp
DESIGN_FILE := design_lp.json
LAYOUT_FLOORPLAN_HOOKS := $(addprefix $(CURDIR)/flow/,shared_ties.tcl crossbar_region.tcl)
SOURCE_DIR  := build/lp/source
ECO_PATCHES := eco/eco1/model.patch eco/eco1/rtl.patch eco/eco1/bench.patch eco/lp1/rtl.patch eco/lp1/bench.patch
export LP_NETLIST := $(abspath build/lp)/synth/tone_engine.v
include $(SOURCE_DIR)/files.mk
endif

# A patch that does not apply exactly, with no fuzz, stops the build.
$(SOURCE_DIR)/files.mk: $(ECO_PATCHES) $(wildcard rtl/* model/* tb/* tb/cells/*)
	rm -rf $(SOURCE_DIR)
	mkdir -p $(SOURCE_DIR)
	cp -r rtl model tb $(SOURCE_DIR)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(SOURCE_DIR) < $$patch \
	  || { echo "FAIL: $$patch does not apply to release 1.0's sources and the patches before it"; rm -rf $(SOURCE_DIR); exit 1; }; \
	done
	echo "RTL_FILES := $$(sed -e 's|//.*||' -e 's|#.*||' -e 's|^rtl/|$(SOURCE_DIR)/rtl/|' \
	  $(SOURCE_DIR)/rtl/files.f | tr '\n' ' ')" > $@

SIGNOFF := signoff run $(CONFIG)

# The grade's design file and function-mode constraints are release 1.0's
# with the grade's period, written by scripts/grade_files.py and committed.
# The check writes them afresh and compares them with GRADE_FILES_DIR.
GRADE_FILES_DIR ?= .

.PHONY: grade-files grade-files-check

grade-files:
	python3 scripts/grade_files.py 833 .

grade-files-check:
	rm -rf $(BUILD)/grade_files
	python3 scripts/grade_files.py 833 $(BUILD)/grade_files
	status=0; \
	for file in design_1200.json constraints/tone_engine_1200_func.sdc; do \
	  if ! cmp -s $(BUILD)/grade_files/$$file $(GRADE_FILES_DIR)/$$file; then \
	    echo "FAIL grade files: $(GRADE_FILES_DIR)/$$file differs from what scripts/grade_files.py writes"; \
	    status=1; \
	  fi; \
	done; \
	test $$status -eq 0 && echo "grade files: both match scripts/grade_files.py"; exit $$status

include tools/tools.mk
include flow/flow.mk
include tools/sim.mk
include flow/signoff.mk
include flow/power.mk
include flow/respin.mk

# Revision 2's checks and views read the ECO's layout, and revision 3's the
# metal-only change.
ifeq ($(ECO),eco1)
include flow/eco1.mk
LAYOUT_RESULTS = $(ECO_RESULTS)
endif
ifeq ($(ECO),eco2)
include flow/eco2.mk
LAYOUT_RESULTS = $(ECO2_RESULTS)
endif

.PHONY: help ci ci-bench ci-grade ci-eco ci-lp bench-run early placed-equiv signoff signoff-run views views-check views-compare

help:
	@echo "make ci        bench, mutants and coverage, white-box bench, synthesis, placement, checks,"
	@echo "               equivalence, early sign-off"
	@echo "make signoff   every stage to GDS, the sign-off command and the project's own scripts,"
	@echo "               for release 1.0 and then revision 2"
	@echo "GRADE=1200     any target for the 833 ps grade, in build/1200"
	@echo "ECO=eco1       any target for revision 2, the histogram window ECO, in build/eco1"
	@echo "DERIVATIVE=2to1  any target for tone_engine_2to1, revision 2 in the 2:1 slot, in build/2to1"
	@echo "DERIVATIVE=2to1 ECO=eco2  any target for revision 3 of tone_engine_2to1, the commit interrupt"
	@echo "               as a metal-only change on its spare cells, in build/2to1_eco2"
	@echo "DERIVATIVE=2to1_b  any target for tone_engine_2to1_b, the derivative's respin: revision 3"
	@echo "               with the power recovery and the acknowledge kept through a core reset, laid"
	@echo "               out anew in the 2:1 slot, in build/2to1_b"
	@echo "LP=1           any target for tone_engine_lp, revision 2 with its SRAM clocks gated by their"
	@echo "               accesses, laid out anew in release 1.0's outline, in build/lp"
	@echo "COMPACT=1      any target for tone_engine_compact, tone_engine_lp's netlist in the shorter"
	@echo "               266.544 x 73.440 um slot, in build/compact"
	@echo "COMPACT=b      any target for tone_engine_compact_b, the compact strip laid out again with"
	@echo "               the register file's clock branches, in build/compact_b"
	@echo "COMPACT=c      any target for tone_engine_compact_c, the second layout with a leaner tree"
	@echo "               below the branches and a power recovery in the routed ECO, in build/compact_c"

# CI

ci: ci-bench ci-coverage-uncovered white-box grade-files-check synth floorplan place check-floorplan \
  check-place placed-equiv early ci-eco ci-side-by-side

# Release 1.0's lines not covered in CI's coverage run, held to its named list.
.PHONY: ci-coverage-uncovered
ci-coverage-uncovered:
	$(MAKE) --no-print-directory coverage-uncovered UNCOVERED_LIST=$(BUILD)/signoff/ci/coverage/uncovered.txt

# The grade, the derivative and revision 3 share no build folder, so their
# steps run side by side once revision 2's synthesis, which the derivative
# reads, is built. They run as separate calls rather than under -j, which
# would reach the layout flow and run its stages out of order. Each logs to
# a file of its own, printed when all three have ended.
CI_SIDE_BY_SIDE := ci-grade ci-2to1 ci-2to1-eco2 ci-lp

.PHONY: ci-side-by-side
ci-side-by-side: ci-eco
	mkdir -p $(BUILD)/ci_logs
	for step in $(CI_SIDE_BY_SIDE); do \
	  rm -f $(BUILD)/ci_logs/$$step.status; \
	  ( $(MAKE) --no-print-directory $$step > $(BUILD)/ci_logs/$$step.log 2>&1; \
	    echo $$? > $(BUILD)/ci_logs/$$step.status ) & \
	done; \
	wait; \
	status=0; \
	for step in $(CI_SIDE_BY_SIDE); do \
	  cat $(BUILD)/ci_logs/$$step.log; \
	  result=$$(cat $(BUILD)/ci_logs/$$step.status 2>/dev/null || echo "no status"); \
	  echo "$$step: exit $$result"; \
	  test "$$result" = 0 || status=1; \
	done; \
	exit $$status

# Revision 2's patches applied, its bench, its synthesis and the early
# sign-off of that netlist, in its own folder.
ci-eco:
	$(MAKE) --no-print-directory bench-run synth early ECO=eco1

# The derivative's floorplan, with its macros, pins, grid and spare cells,
# its floorplan check and the early sign-off on it. Its placement and the
# rest run in its sign-off.
ci-2to1:
	$(MAKE) --no-print-directory floorplan check-floorplan early DERIVATIVE=2to1 CHECK_FLOORPLAN_STAGE=2_floorplan

# Revision 3's patches applied after revision 2's, and the respin's sources,
# revision 3's with the power recovery's patches and the acknowledge kept
# through a core reset. The respin's bench runs in place of revision 3's: it
# makes revision 3's port checks and stricter ones at a core reset, on the
# respin's RTL, which differs from revision 3's in that reset alone;
# revision 3's own bench runs in its sign-off. Both netlists, revision 3's
# and the respin's, are synthesized and given the early sign-off beside the
# bench, once the respin's sources are written. Their layouts and the rest
# run in their sign-offs.
ci-2to1-eco2:
	$(MAKE) --no-print-directory build/2to1_b/source/files.mk DERIVATIVE=2to1_b
	mkdir -p $(BUILD)/ci_logs
	( $(MAKE) --no-print-directory bench-run DERIVATIVE=2to1_b > $(BUILD)/ci_logs/ci-2to1-b-bench.log 2>&1; \
	  echo $$? > $(BUILD)/ci_logs/ci-2to1-b-bench.status ) & \
	$(MAKE) --no-print-directory synth early DERIVATIVE=2to1 ECO=eco2 \
	  && $(MAKE) --no-print-directory synth early DERIVATIVE=2to1_b; status=$$?; \
	wait; \
	cat $(BUILD)/ci_logs/ci-2to1-b-bench.log; \
	bench=$$(cat $(BUILD)/ci_logs/ci-2to1-b-bench.status 2>/dev/null || echo "no status"); \
	echo "ci-2to1-eco2 respin bench: exit $$bench"; \
	test $$status = 0 && test "$$bench" = 0

# The power recovery's patches applied after revision 2's, its bench, its
# synthesis, placement and clock tree, which places and feeds the macro
# clock gates, and the early sign-off on that placement. Its routing and the
# rest run in its sign-off. Once synthesis has written the patched sources,
# the bench runs beside the layout steps, which read none of its output.
# The compact strip lays out the same netlist, so its floorplan, placement,
# floorplan check and early sign-off run beside them too, with no synthesis
# or bench of its own, and so do its second layout's, with the scan chains
# checked on the placement. The second layout's clock tree, where it differs,
# is left to its sign-off.
ci-lp:
	$(MAKE) --no-print-directory synth LP=1
	mkdir -p $(BUILD)/ci_logs
	( $(MAKE) --no-print-directory bench-run LP=1 > $(BUILD)/ci_logs/ci-lp-bench.log 2>&1; \
	  echo $$? > $(BUILD)/ci_logs/ci-lp-bench.status ) & \
	( $(MAKE) --no-print-directory floorplan place check-floorplan early COMPACT=1 \
	    > $(BUILD)/ci_logs/ci-compact.log 2>&1; \
	  echo $$? > $(BUILD)/ci_logs/ci-compact.status ) & \
	( $(MAKE) --no-print-directory floorplan place check-floorplan ci-scan-placed early COMPACT=b \
	    > $(BUILD)/ci_logs/ci-compact-b.log 2>&1; \
	  echo $$? > $(BUILD)/ci_logs/ci-compact-b.status ) & \
	$(MAKE) --no-print-directory floorplan place cts early LP=1; status=$$?; \
	wait; \
	cat $(BUILD)/ci_logs/ci-lp-bench.log $(BUILD)/ci_logs/ci-compact.log $(BUILD)/ci_logs/ci-compact-b.log; \
	bench=$$(cat $(BUILD)/ci_logs/ci-lp-bench.status 2>/dev/null || echo "no status"); \
	compact=$$(cat $(BUILD)/ci_logs/ci-compact.status 2>/dev/null || echo "no status"); \
	compact_b=$$(cat $(BUILD)/ci_logs/ci-compact-b.status 2>/dev/null || echo "no status"); \
	echo "ci-lp bench: exit $$bench"; \
	echo "ci-lp compact strip: exit $$compact"; \
	echo "ci-lp compact strip's second layout: exit $$compact_b"; \
	test $$status = 0 && test "$$bench" = 0 && test "$$compact" = 0 && test "$$compact_b" = 0

# The scan chains as stitched on the placement.
.PHONY: ci-scan-placed
ci-scan-placed:
	$(MAKE) --no-print-directory signoff-scan-chains FINAL_LAYOUT=$(abspath $(LAYOUT_RESULTS))/3_place.odb

# The 1200 grade's bench at 833 ps, then its synthesis, placement and early
# sign-off, in its own folder.
ci-grade:
	$(MAKE) --no-print-directory bench-run synth floorplan place early GRADE=1200

# The ten bench runs alone, at the core period of the grade named.
bench-run:
	$(SIGNOFF) --only bench --out $(BUILD)/signoff/bench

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

# Revision 2 is placed only by its ECO, so CI holds its synthesized netlist
# to the constraints, and the derivative's floorplan stands in for its
# placement.
# The power recovery's early run takes the placement after the clock tree,
# with its macro clock gates in place.
EARLY_INPUT = $(if $(ECO)$(filter 2to1_b,$(DERIVATIVE)),$(SYNTH_DIR)/tone_engine.v,$(if $(DERIVATIVE),$(LAYOUT_RESULTS)/2_floorplan.odb.def,$(if \
  $(filter 1,$(LP)),$(LAYOUT_RESULTS)/4_cts.odb.def,$(PLACED_DEF))))

early:
	$(if $(filter 1,$(LP)),$(LAYOUT_MAKE) 4_cts.odb.def)
	$(SIGNOFF) --early $(EARLY_INPUT) --out $(BUILD)/signoff/early

# SIGN-OFF

# With no grade or ECO named, release 1.0 is signed off and then revision 2.
# Revision 2's run builds release 1.0's layout first, or finds it unchanged,
# and adds the white-box runs to its checks. Each run plants the mutants that
# outlive the port-only bench and has the white-box bench catch them.
ifeq ($(ECO),eco1)
signoff: release-final synth eco-final signoff-scripts four-state white-box white-box-mutants signoff-run
else ifeq ($(ECO),eco2)
signoff: start-final synth eco-derive eco-change-bad eco-final eco-timing eco-check-floorplan signoff-scripts \
  four-state white-box white-box-mutants signoff-run
else ifeq ($(DERIVATIVE),2to1_b)
signoff: synth final $(RESPIN_SIGNOFF_STEPS) four-state white-box white-box-mutants signoff-run
else ifeq ($(DERIVATIVE),2to1)
signoff: synth final check-floorplan signoff-scripts four-state white-box white-box-mutants signoff-run
else ifeq ($(LP),1)
signoff: synth final check-floorplan signoff-scripts four-state white-box white-box-mutants signoff-run
else ifeq ($(COMPACT),1)
signoff: synth final check-floorplan pin-table-check signoff-scripts four-state white-box white-box-mutants \
  signoff-run
else ifeq ($(COMPACT),b)
signoff: synth final check-floorplan pin-table-check floorplan-run74 signoff-scripts copy-paths-check \
  four-state white-box white-box-mutants signoff-run
else ifeq ($(COMPACT),c)
signoff: synth final check-floorplan pin-table-check floorplan-run74 signoff-scripts copy-paths-check \
  recovery-check constant-tree-slew four-state white-box white-box-mutants signoff-run
else
signoff: synth floorplan place cts route final signoff-scripts four-state white-box-mutants signoff-run
ifeq ($(GRADE),)
	$(MAKE) --no-print-directory signoff ECO=eco1
endif
endif

signoff-run:
	$(SIGNOFF) --out $(BUILD)/signoff/full
	$(MAKE) --no-print-directory coverage-uncovered

# A grade's sign-off holds its pins and outline to release 1.0's final layout,
# which is built first in its own folder.
ifneq ($(GRADE),)
signoff-run: release-layout

.PHONY: release-layout
release-layout:
	$(MAKE) --no-print-directory synth final GRADE=
endif

# The compact strip's second and third layouts keep the ports, pins and
# outline of the layout before them, whose final DEF is built first where it
# is missing. It is built with its own settings and stamps, so this layout's
# trial number and list of included settings are not passed on.
ifeq ($(COMPACT),b)
FROZEN_START       := build/compact/layout/results/asap7/tone_engine/base/6_final.def
FROZEN_START_BUILD := COMPACT=1
else ifeq ($(COMPACT),c)
FROZEN_START       := build/compact_b/layout/results/asap7/tone_engine/base/6_final.def
FROZEN_START_BUILD := COMPACT=b
else ifeq ($(DERIVATIVE),2to1_b)
FROZEN_START       := build/2to1/layout/results/asap7/tone_engine/base/6_final.def
FROZEN_START_BUILD := DERIVATIVE=2to1 DERIVATIVE_TRIAL=
endif

ifneq ($(FROZEN_START),)
signoff-run: frozen-start

.PHONY: frozen-start
frozen-start:
	test -f $(FROZEN_START) || $(MAKE) --no-print-directory final $(FROZEN_START_BUILD) COMPACT_TRIAL=
endif

# POWER STUDY

# Run 55's power by kind over the whole run (its released configuration) and
# in the streaming window (a study configuration with the power recovery's
# limits), each from the sign-off's power check alone. The released
# configurations are not changed.
POWER_STUDY_DIR := build/eco1/signoff

.PHONY: power-study power-split power-split-bad
power-study:
	signoff run signoff/tone_engine_eco1.toml --only power --out $(POWER_STUDY_DIR)/power_whole
	signoff run signoff/study/tone_engine_eco1_window.toml --only power --out $(POWER_STUDY_DIR)/power_window
	python3 scripts/power_split.py $(POWER_STUDY_DIR)/power_whole $(POWER_STUDY_DIR)/power_window

# The split of the power runs named in POWER_RUNS. Its bad case is the first
# run with one macro clock pin's activity line cut short.
POWER_RUNS ?= $(BUILD)/signoff/full
POWER_SPLIT_BAD := $(BUILD)/power_split_bad

power-split:
	python3 scripts/power_split.py $(POWER_RUNS)

power-split-bad:
	rm -rf $(POWER_SPLIT_BAD)
	mkdir -p $(POWER_SPLIT_BAD)/power $(POWER_SPLIT_BAD)/activity
	run=$(firstword $(POWER_RUNS)); \
	cp $$run/report.json $(POWER_SPLIT_BAD)/ && cp $$run/power/instances.tsv $$run/power/macro0.lib $(POWER_SPLIT_BAD)/power/ \
	  && sed -e '0,/\.rclk)" {/s/\(\.rclk)" {[^ ]*\) .*/\1/' $$run/activity/activity.tcl > $(POWER_SPLIT_BAD)/activity/activity.tcl \
	  || { echo "power split bad case: $$run is not a power run"; exit 1; }
	if python3 scripts/power_split.py $(POWER_SPLIT_BAD) > $(POWER_SPLIT_BAD).log 2>&1; then \
	  echo "power split passed its bad input"; exit 1; fi
	grep "FAIL power split: .*line not understood" $(POWER_SPLIT_BAD).log \
	  || { cat $(POWER_SPLIT_BAD).log; echo "power split failed without naming the line"; exit 1; }
	echo "power split failed as it should"

# The variant's power over the whole run, from its final layout, for the
# comparison with run 55.
.PHONY: power-study-lp lp-image
power-study-lp:
	signoff run signoff/study/tone_engine_lp_whole.toml --only power --out build/lp/signoff/power_whole

# The strip with its SRAM clock gates marked, from the variant's final DEF.
# The compact strip is drawn at the same scale, 1600 pixels for release
# 1.0's 289.872 um.
LP_IMAGE ?= $(BUILD)/layout/layout_lp.png
LP_IMAGE_WIDTH = $(if $(filter 1,$(COMPACT)),1471,1600)

lp-image:
	python3 scripts/lp_image.py $(LAYOUT_RESULTS)/6_final.def $(LP_IMAGE_WIDTH) $(BUILD)/layout/layout_lp.mvg \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
	convert mvg:$(BUILD)/layout/layout_lp.mvg $(LP_IMAGE)

# PIN REFERENCE

# The compact strip's floorplan check holds its pins to run 66's, from a
# table of run 66's final DEF that is committed with the compact settings.
# The check writes it again from the power recovery's layout and compares.
PIN_REFERENCE        := flow/pins_run66.txt
PIN_REFERENCE_LAYOUT := build/lp/layout/results/asap7/tone_engine/base/6_final.def

.PHONY: pin-table pin-table-check
pin-table:
	test -f $(PIN_REFERENCE_LAYOUT) || $(MAKE) --no-print-directory final LP=1 COMPACT=
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath scripts/pin_table.tcl) RUN_LOG_NAME_STEM=pin_table \
	  FINAL_LAYOUT=$(abspath $(PIN_REFERENCE_LAYOUT)) PIN_TABLE=$(abspath $(or $(PIN_TABLE),$(PIN_REFERENCE)))

pin-table-check:
	mkdir -p $(BUILD)
	$(MAKE) --no-print-directory pin-table PIN_TABLE=$(BUILD)/pins_run66.txt
	if cmp -s $(BUILD)/pins_run66.txt $(PIN_REFERENCE); then \
	  echo "pin table: $(PIN_REFERENCE) equals run 66's pins"; \
	else \
	  diff $(PIN_REFERENCE) $(BUILD)/pins_run66.txt | head -5; \
	  echo "FAIL pin table: $(PIN_REFERENCE) differs from $(PIN_REFERENCE_LAYOUT)"; exit 1; \
	fi

# COMPACT STRIP PICTURES

# The congestion maps of run 66's global route and of the compact strip's
# five floorplans, each trial rebuilt to global route in its own folder,
# stacked at one scale, and the routed strip under run 66's at the same
# scale. Both go to doc/.
COMPACT_TRIALS      := 1 2 3 5
COMPACT_PICTURES    := $(BUILD)/pictures

.PHONY: compact-pictures
compact-pictures:
	mkdir -p $(COMPACT_PICTURES)
	$(MAKE) --no-print-directory congestion-image LP=1 COMPACT= CONGESTION_IMAGE=$(abspath $(COMPACT_PICTURES))/run66.png
	for trial in $(COMPACT_TRIALS); do \
	  $(MAKE) --no-print-directory global-route congestion-image COMPACT=1 COMPACT_TRIAL=$$trial \
	    CONGESTION_IMAGE=$(abspath $(COMPACT_PICTURES))/trial$$trial.png || exit 1; \
	done
	$(MAKE) --no-print-directory global-route congestion-image COMPACT=1 CONGESTION_IMAGE=$(abspath $(COMPACT_PICTURES))/trial4.png
	montage -label '%t' -font DejaVu-Sans -pointsize 28 -tile 1x -geometry +0+8 -background white \
	  $(foreach name,run66 trial1 trial2 trial3 trial4 trial5,$(COMPACT_PICTURES)/$(name).png) -depth 8 doc/congestion_compact.png
	$(MAKE) --no-print-directory lp-image LP=1 COMPACT= LP_IMAGE=$(abspath $(COMPACT_PICTURES))/layout_run66.png
	$(MAKE) --no-print-directory lp-image COMPACT=1 LP_IMAGE=$(abspath $(COMPACT_PICTURES))/layout_compact.png
	convert $(COMPACT_PICTURES)/layout_run66.png $(COMPACT_PICTURES)/layout_compact.png -background white \
	  -gravity west -splice 0x12 -append -depth 8 doc/layout_compact.png

# REGISTER FILE CLOCK PICTURE

# The register file's flops, gates and branches per curve on run 74 and on
# the compact strip's second layout, at the same scale, stacked into doc/.
BRANCH_PICTURES := build/compact_b/pictures
BRANCH_LEF      := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

.PHONY: branch-pictures
branch-pictures:
	test -f build/compact/layout/results/asap7/tone_engine/base/6_final.def || $(MAKE) --no-print-directory final COMPACT=1
	test -f build/compact_b/layout/results/asap7/tone_engine/base/6_final.def || $(MAKE) --no-print-directory final COMPACT=b
	mkdir -p $(BRANCH_PICTURES)
	python3 scripts/branch_image.py build/compact/layout/results/asap7/tone_engine/base/6_final.def 1471 \
	  $(BRANCH_PICTURES)/run74.mvg $(BRANCH_LEF) --layouts runs/layouts.tsv
	python3 scripts/branch_image.py build/compact_b/layout/results/asap7/tone_engine/base/6_final.def 1471 \
	  $(BRANCH_PICTURES)/compact_b.mvg $(BRANCH_LEF) --layouts runs/layouts.tsv
	convert mvg:$(BRANCH_PICTURES)/run74.mvg $(BRANCH_PICTURES)/run74.png
	convert mvg:$(BRANCH_PICTURES)/compact_b.mvg $(BRANCH_PICTURES)/compact_b.png
	convert $(BRANCH_PICTURES)/run74.png $(BRANCH_PICTURES)/compact_b.png -background white \
	  -gravity west -splice 0x12 -append -depth 8 doc/layout_compact_b.png

# The third layout's register-file trees and the cells that its power
# recovery changed, beside run 81's trees at the same scale.
RECOVERY_PICTURES := build/compact_c/pictures

.PHONY: recovery-pictures
recovery-pictures:
	test -f build/compact_b/layout/results/asap7/tone_engine/base/6_final.def || $(MAKE) --no-print-directory final COMPACT=b
	test -f build/compact_c/layout/results/asap7/tone_engine/base/6_final.def || $(MAKE) --no-print-directory final COMPACT=c
	mkdir -p $(RECOVERY_PICTURES)
	python3 scripts/branch_image.py build/compact_b/layout/results/asap7/tone_engine/base/6_final.def 1471 \
	  $(RECOVERY_PICTURES)/run81.mvg $(BRANCH_LEF) --layouts runs/layouts.tsv --tree
	python3 scripts/branch_image.py build/compact_c/layout/results/asap7/tone_engine/base/6_final.def 1471 \
	  $(RECOVERY_PICTURES)/compact_c.mvg $(BRANCH_LEF) --layouts runs/layouts.tsv --tree \
	  --recovery build/compact_c/layout/results/asap7/tone_engine/base/5_4_power_recovery.tsv
	convert mvg:$(RECOVERY_PICTURES)/run81.mvg $(RECOVERY_PICTURES)/run81.png
	convert mvg:$(RECOVERY_PICTURES)/compact_c.mvg $(RECOVERY_PICTURES)/compact_c.png
	convert $(RECOVERY_PICTURES)/run81.png $(RECOVERY_PICTURES)/compact_c.png -background white \
	  -gravity west -splice 0x12 -append -depth 8 doc/layout_compact_c.png

# HAND-OFF VIEWS

# Every view and the macro it holds take the name VIEW_NAME, while the layout
# keeps the design's own name. The models are named by their writer, and the
# abstract, netlist, GDS and parasitics are renamed after they are written.
VIEW_NAME ?= tone_engine
VIEWS_DIR := $(abspath $(BUILD))/views
VIEW_RENAME = python3 scripts/view_names.py rename

# The timing models take the block's SDC without its driving cells, which
# would otherwise be counted into every arc of the model. The model writer
# derates the input checks but not the clock to output arcs, so the parent
# derates the model's cell delays as it does any other cell's.
views:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	grep -v "^set_driving_cell" $(FUNC_SDC) > $(VIEWS_DIR)/views.sdc
	for view in abstract slow fast; do \
	  $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_$$view \
	    VIEW=$$view VIEW_NAME=$(VIEW_NAME) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_DIR)/views.sdc \
	    FINAL_LAYOUT=$(abspath $(LAYOUT_RESULTS))/6_final.odb \
	    FINAL_SPEF=$(abspath $(LAYOUT_RESULTS))/6_final.spef || exit 1; \
	done
	for view in lef v; do \
	  $(VIEW_RENAME) $(VIEWS_DIR)/$(VIEW_NAME).$$view $(VIEWS_DIR)/$(VIEW_NAME).$$view $(VIEW_NAME) || exit 1; \
	done
	$(MAKE) --no-print-directory views-sdc
	$(VIEW_RENAME) $(LAYOUT_RESULTS)/6_final.gds $(VIEWS_DIR)/$(VIEW_NAME).gds $(VIEW_NAME)
	$(VIEW_RENAME) $(LAYOUT_RESULTS)/6_final.spef $(VIEWS_DIR)/$(VIEW_NAME).spef $(VIEW_NAME)
	ls -l $(VIEWS_DIR)

# The block's constraints for each mode, written for each corner with the
# port references resolved, so that they read without the sign-off helper.
VIEW_MODE_SDC_func  = $(abspath $(FUNC_SDC))
VIEW_MODE_SDC_shift = $(abspath $(SHIFT_SDC))

.PHONY: views-sdc views-sdc-check views-name views-name-bad

views-sdc:
	for mode in func shift; do \
	  for corner in slow fast; do \
	    suffix=$$(case $$corner in slow) echo ss;; fast) echo ff;; esac); \
	    sdc=$$(case $$mode in func) echo $(VIEW_MODE_SDC_func);; shift) echo $(VIEW_MODE_SDC_shift);; esac); \
	    $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath flow/views_sdc.tcl) RUN_LOG_NAME_STEM=views_sdc_$${mode}_$$corner \
	      VIEW=$$corner VIEWS_MODE_SDC=$$sdc VIEWS_SDC_OUT=$(VIEWS_DIR)/$(VIEW_NAME)_$${mode}_$$suffix.sdc \
	      FINAL_LAYOUT=$(abspath $(LAYOUT_RESULTS))/6_final.odb \
	      FINAL_SPEF=$(abspath $(LAYOUT_RESULTS))/6_final.spef || exit 1; \
	  done; \
	done

# Each view SDC is read where the helper can't be sourced, and the timer's
# constraints from it must equal those from the block's own SDC with the
# helper, at the same corner. VIEW_SDC_ALONE replaces the view SDC, for the
# bad case.
SDC_CHECK_DIR := $(VIEWS_DIR)/sdc_check

views-sdc-check:
	mkdir -p $(SDC_CHECK_DIR)
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    suffix=$$(case $$corner in slow) echo ss;; fast) echo ff;; esac); \
	    block=$$(case $$mode in func) echo $(VIEW_MODE_SDC_func);; shift) echo $(VIEW_MODE_SDC_shift);; esac); \
	    alone=$(or $(VIEW_SDC_ALONE),$(VIEWS_DIR)/$(VIEW_NAME)_$${mode}_$$suffix.sdc); \
	    ok=1; \
	    for side in block alone; do \
	      if [ $$side = block ]; then sdc=$$block; else sdc=$$alone; fi; \
	      written=$(SDC_CHECK_DIR)/$${side}_$${mode}_$$corner.sdc; \
	      rm -f $$written; \
	      $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath scripts/check_views_sdc.tcl) \
	        RUN_LOG_NAME_STEM=views_sdc_check_$${side}_$${mode}_$$corner SDC_SIDE=$$side SDC_CORNER=$$corner \
	        SDC_FILE_IN=$$sdc SDC_WRITTEN=$$written FINAL_LAYOUT=$(abspath $(LAYOUT_RESULTS))/6_final.odb \
	        FINAL_SPEF=$(abspath $(LAYOUT_RESULTS))/6_final.spef > $$written.log 2>&1 \
	        || { grep "FAIL" $$written.log; echo "FAIL views sdc: $$side side of $$mode at $$corner failed"; ok=0; }; \
	    done; \
	    if [ $$ok = 1 ] && cmp -s $(SDC_CHECK_DIR)/block_$${mode}_$$corner.sdc $(SDC_CHECK_DIR)/alone_$${mode}_$$corner.sdc; then \
	      echo "views sdc: $$mode at $$corner reads alone and equals the block's constraints"; \
	    else \
	      echo "FAIL views sdc: $$mode at $$corner does not equal the block's constraints"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# The LEF macro, both models' cells, the netlist's module, the GDS top cell
# and the parasitics' design must all be VIEW_NAME, in files of that name,
# and each model's library VIEW_NAME with its corner's suffix.
views-name:
	python3 scripts/view_names.py check $(VIEWS_DIR) $(VIEW_NAME)

# The bad case is the views with a slow model whose cell keeps the other
# name, as the model writer gives it when the cell name is left out.
VIEW_NAME_BAD_DIR := $(VIEWS_DIR)/name_bad
VIEW_OTHER_NAME    = $(if $(filter tone_engine,$(VIEW_NAME)),tone_engine_2to1,tone_engine)

views-name-bad:
	rm -rf $(VIEW_NAME_BAD_DIR)
	mkdir -p $(VIEW_NAME_BAD_DIR)
	for file in $(VIEWS_DIR)/$(VIEW_NAME).* $(VIEWS_DIR)/$(VIEW_NAME)_*; do \
	  ln -s $$file $(VIEW_NAME_BAD_DIR)/; \
	done
	rm $(VIEW_NAME_BAD_DIR)/$(VIEW_NAME)_ss.lib
	sed -e 's/^\( *cell ("\)$(VIEW_NAME)")/\1$(VIEW_OTHER_NAME)")/' $(VIEWS_DIR)/$(VIEW_NAME)_ss.lib \
	  > $(VIEW_NAME_BAD_DIR)/$(VIEW_NAME)_ss.lib
	if python3 scripts/view_names.py check $(VIEW_NAME_BAD_DIR) $(VIEW_NAME) > $(VIEW_NAME_BAD_DIR)/check.log 2>&1; then \
	  echo "views names passed its bad input"; exit 1; \
	fi
	grep "FAIL view names: $(VIEW_NAME)_ss.lib has cell $(VIEW_OTHER_NAME)," $(VIEW_NAME_BAD_DIR)/check.log \
	  || { cat $(VIEW_NAME_BAD_DIR)/check.log; echo "views names failed without naming the slow model's cell"; exit 1; }
	echo "views names failed as it should"

# The power recovery takes revision 2's slot, so its abstract must equal run
# 55's, which make views ECO=eco1 writes first where it is missing.
VIEWS_SLOT_LEF ?= build/eco1/views/tone_engine.lef

.PHONY: views-lef-slot views-lef-slot-bad
views-lef-slot:
	test -f $(VIEWS_SLOT_LEF) || $(MAKE) --no-print-directory views ECO=eco1 LP=
	test -f $(VIEWS_DIR)/$(VIEW_NAME).lef || { echo "FAIL views lef: no $(VIEWS_DIR)/$(VIEW_NAME).lef"; exit 1; }
	if cmp -s $(VIEWS_SLOT_LEF) $(VIEWS_DIR)/$(VIEW_NAME).lef; then \
	  echo "views lef: the variant's abstract equals run 55's"; \
	else \
	  diff $(VIEWS_SLOT_LEF) $(VIEWS_DIR)/$(VIEW_NAME).lef | head -10; \
	  echo "FAIL views lef: the variant's abstract differs from $(VIEWS_SLOT_LEF)"; exit 1; \
	fi

# Run 55's abstract with one pin moved by a track must fail.
views-lef-slot-bad:
	mkdir -p $(VIEWS_DIR)/lef_bad
	awk '$$1 == "PIN" && $$2 == "apb_irq" {pin = 1} pin && $$1 == "RECT" && !done {$$3 = $$3 + 0.048; $$5 = $$5 + 0.048; done = 1} {print}' \
	  $(VIEWS_SLOT_LEF) > $(VIEWS_DIR)/lef_bad/$(VIEW_NAME).lef
	if $(MAKE) --no-print-directory views-lef-slot VIEWS_SLOT_LEF=$(VIEWS_DIR)/lef_bad/$(VIEW_NAME).lef \
	    > $(VIEWS_DIR)/lef_bad/check.log 2>&1; then \
	  echo "views lef passed its bad input"; exit 1; \
	fi
	grep "FAIL views lef: the variant's abstract differs" $(VIEWS_DIR)/lef_bad/check.log && echo "views lef failed as it should"

# The compact strip's abstract must have the slot's size, with run 66's west
# pins and its east pins' y on the new east edge. Run 66's abstract, which
# make views LP=1 writes first where it is missing, is the reference, and as
# the candidate it must fail.
COMPACT_SLOT     := 266.544 73.44
RUN66_VIEWS_LEF  := build/lp/views/tone_engine.lef

.PHONY: views-lef-compact views-lef-compact-bad
views-lef-compact:
	test -f $(RUN66_VIEWS_LEF) || $(MAKE) --no-print-directory views LP=1 COMPACT=
	python3 scripts/check_lef_slot.py $(or $(VIEWS_COMPACT_LEF),$(VIEWS_DIR)/$(VIEW_NAME).lef) $(RUN66_VIEWS_LEF) $(COMPACT_SLOT)

views-lef-compact-bad:
	if $(MAKE) --no-print-directory views-lef-compact VIEWS_COMPACT_LEF=$(RUN66_VIEWS_LEF) \
	    > $(VIEWS_DIR)/lef_compact_bad.log 2>&1; then \
	  echo "views lef passed run 66's abstract"; exit 1; \
	fi
	grep "FAIL views lef: size 289.872 x 73.440 um" $(VIEWS_DIR)/lef_compact_bad.log && echo "views lef failed as it should"

# The parent's view of the models against the block's own timing on the same
# layout, port by port at both corners. This is a run, not a CI test.
VIEW_CHECK_DIR := $(VIEWS_DIR)/check

# The compact strip's second and third layouts drop into the compact strip's
# place, so their abstract must equal run 74's, which make views COMPACT=1
# writes first where it is missing. Run 74's abstract with one pin moved by a
# track must fail.
RUN74_VIEWS_LEF := build/compact/views/tone_engine.lef

.PHONY: views-lef-run74 views-lef-run74-bad
views-lef-run74:
	test -f $(RUN74_VIEWS_LEF) || $(MAKE) --no-print-directory views COMPACT=1
	test -f $(VIEWS_DIR)/$(VIEW_NAME).lef || { echo "FAIL views lef: no $(VIEWS_DIR)/$(VIEW_NAME).lef"; exit 1; }
	if cmp -s $(or $(VIEWS_LEF_RUN74),$(RUN74_VIEWS_LEF)) $(VIEWS_DIR)/$(VIEW_NAME).lef; then \
	  echo "views lef: the abstract equals run 74's"; \
	else \
	  diff $(or $(VIEWS_LEF_RUN74),$(RUN74_VIEWS_LEF)) $(VIEWS_DIR)/$(VIEW_NAME).lef | head -10; \
	  echo "FAIL views lef: the abstract differs from run 74's"; exit 1; \
	fi

views-lef-run74-bad:
	mkdir -p $(VIEWS_DIR)/lef_bad
	awk '$$1 == "PIN" && $$2 == "apb_irq" {pin = 1} pin && $$1 == "RECT" && !done {$$3 = $$3 + 0.048; $$5 = $$5 + 0.048; done = 1} {print}' \
	  $(RUN74_VIEWS_LEF) > $(VIEWS_DIR)/lef_bad/$(VIEW_NAME).lef
	if $(MAKE) --no-print-directory views-lef-run74 VIEWS_LEF_RUN74=$(VIEWS_DIR)/lef_bad/$(VIEW_NAME).lef \
	    > $(VIEWS_DIR)/lef_bad/check.log 2>&1; then \
	  echo "views lef passed its bad input"; exit 1; \
	fi
	grep "FAIL views lef: the abstract differs from run 74's" $(VIEWS_DIR)/lef_bad/check.log && echo "views lef failed as it should"

views-check: views-name $(if $(filter eco2,$(ECO)),views-lef-frozen views-lef-frozen-bad) \
  $(if $(filter 1,$(LP)),views-lef-slot views-lef-slot-bad) $(if $(filter 1,$(COMPACT)),views-lef-compact views-lef-compact-bad) \
  $(if $(filter b c,$(COMPACT)),views-lef-run74 views-lef-run74-bad)
	mkdir -p $(VIEW_CHECK_DIR)
	for corner in slow fast; do \
	  for side in model block; do \
	    $(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath scripts/view_timing.tcl) \
	      RUN_LOG_NAME_STEM=views_check_$${side}_$$corner VIEW_SIDE=$$side VIEW_CORNER=$$corner \
	      VIEW_CLK_PERIOD=$(CLK_PERIOD_PS) \
	      VIEW_TABLE=$(VIEW_CHECK_DIR)/$${side}_$$corner.txt VIEWS_DIR=$(VIEWS_DIR) VIEW_NAME=$(VIEW_NAME) \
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
	$(MAKE) --no-print-directory views-sdc-check || status=1; \
	exit $$status

views-compare:
	python3 scripts/compare_view_tables.py $(MODEL_TABLE) $(BLOCK_TABLE)

