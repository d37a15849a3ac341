LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(LAYOUT_ROOT)/tools/layout.mk

LAYOUT_FLOW_DIR = $(LAYOUT_ROOT)/flow
LAYOUT_BUILD    = $(LAYOUT_ROOT)/$(or $(BUILD),build)
LAYOUT_WORK     = $(LAYOUT_BUILD)/layout
LAYOUT_RESULTS  = $(LAYOUT_WORK)/results/asap7/tone_engine/base
LAYOUT_STAMPS   = $(LAYOUT_WORK)/stamps

# The platform sets DONT_USE_CELLS itself, so the flow's list goes on the command
# line. DFFHQx4 and DFFLQx4 have no scan twin, and scan flops and clock gates
# stay free for resizing.
LAYOUT_CONFIG   = $(LAYOUT_ROOT)/$(or $(FLOW_CONFIG),flow/config.mk)
LAYOUT_SETTINGS = DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(LAYOUT_WORK) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*'

# The netlist and SDC from synthesis count as old, so that a later call does not
# rebuild every stage from them.
LAYOUT_MAKE = $(LAYOUT_FLOW) -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# A speed grade (GRADE in the Makefile) names its own build folder, flow
# settings and function-mode constraints; with none named, release 1.0's.
# A derivative may read another build folder's synthesis (SYNTH_BUILD).
LAYOUT_NETLIST   = $(or $(SYNTH_NETLIST_FILES),$(LAYOUT_ROOT)/$(or $(SYNTH_BUILD),$(BUILD),build)/synth/tone_engine.v)
LAYOUT_SDC       = $(or $(SDC_FILE),$(LAYOUT_ROOT)/$(or $(FUNC_SDC),constraints/tone_engine_func.sdc))
LAYOUT_SHIFT_SDC = $(LAYOUT_ROOT)/$(or $(SHIFT_SDC),constraints/tone_engine_shift.sdc)

.PHONY: floorplan place cts global-route route eco final layout layout-image
.PHONY: check-place check-floorplan placement-image congestion-report path-groups

# STAGES

# Each stage keeps the checksums of what it reads in a stamp: the previous
# stage's database and constraints, its own hooks, the flow settings and the
# command line. The stamp is rewritten only when a checksum changes, so a stage
# runs again when the content of its inputs changes, whatever their dates.
# A layout whose settings include another's names the included files in
# LAYOUT_CONFIG_PARENTS.
LAYOUT_COMMON = $(sort $(LAYOUT_FLOW_DIR)/config.mk $(LAYOUT_CONFIG) $(LAYOUT_CONFIG_PARENTS)) $(LAYOUT_ROOT)/tools/layout.mk

# stem, inputs
define layout_stamp
$(LAYOUT_STAMPS)/$(1).md5: $(2) $(LAYOUT_COMMON) FORCE
	@mkdir -p $$(@D)
	@{ echo "$$(LAYOUT_MAKE)"; md5sum $(2) $(LAYOUT_COMMON); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Stage $(1): inputs changed"; fi
endef

R := $(LAYOUT_RESULTS)
S := $(LAYOUT_STAMPS)
F := $(LAYOUT_FLOW_DIR)

# Some steps fail in a hook after their database is written, so a failed stage
# removes its result, which would otherwise look newer than its stamp.
layout_run = $(LAYOUT_MAKE) $(1) || { rm -f $@; exit 1; }

$(eval $(call layout_stamp,1_synth,$(LAYOUT_NETLIST) $(LAYOUT_SDC)))
$(R)/1_synth.odb: $(S)/1_synth.md5
	$(call layout_run,do-yosys do-1_synth)

# A derivative names the hooks of its own floorplan in LAYOUT_FLOORPLAN_HOOKS.
$(eval $(call layout_stamp,2_floorplan,$(R)/1_synth.odb $(R)/1_synth.sdc \
  $(F)/floorplan.tcl $(F)/scan_swap.tcl $(F)/macros.tcl $(F)/pdn.tcl $(LAYOUT_FLOORPLAN_HOOKS)))
$(R)/2_floorplan.odb: $(S)/2_floorplan.md5
	$(call layout_run,do-floorplan)

$(eval $(call layout_stamp,3_place,$(R)/2_floorplan.odb $(R)/2_floorplan.sdc \
  $(F)/scan_stitch.tcl $(F)/scan_common.tcl $(F)/pins.tcl $(F)/place_repair.tcl))
# The flow knows a database's DEF target only once the database exists, so
# the DEF is written by a call of its own.
$(R)/3_place.odb: $(S)/3_place.md5
	$(call layout_run,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call layout_run,3_place.odb.def)

$(eval $(call layout_stamp,4_cts,$(R)/3_place.odb $(R)/3_place.sdc $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) \
  $(F)/clock_feeder.tcl $(F)/clock_repair.tcl $(F)/modes.tcl $(F)/clock_stats.tcl $(F)/hold_causes.tcl \
  $(F)/scan_common.tcl $(F)/scan_restitch.tcl $(F)/macro_inputs.tcl $(F)/loop_target.tcl \
  $(F)/register_file_branches.tcl))
$(R)/4_cts.odb: $(S)/4_cts.md5
	$(call layout_run,do-cts)

$(eval $(call layout_stamp,5_1_grt,$(R)/4_cts.odb $(R)/4_cts.sdc $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) \
  $(F)/global_route.tcl $(F)/pin_keepout.tcl $(F)/modes.tcl $(F)/route_repair.tcl $(F)/clock_stats.tcl \
  $(F)/hold_causes.tcl $(F)/loop_target.tcl $(LAYOUT_CLOCK_TREE_HOOK)))
$(R)/5_1_grt.odb: $(S)/5_1_grt.md5
	$(call layout_run,do-5_1_grt)

$(eval $(call layout_stamp,5_3_fillcell,$(R)/5_1_grt.odb $(R)/5_1_grt.sdc $(F)/fill_check.tcl))
$(R)/5_3_fillcell.odb: $(S)/5_3_fillcell.md5
	$(call layout_run,do-5_2_route do-5_3_fillcell)

# The ECO repairs what extraction shows on the routed design and writes the
# database that the final stage reads.
$(eval $(call layout_stamp,5_4_eco,$(R)/5_3_fillcell.odb $(R)/5_1_grt.sdc $(LAYOUT_SDC) \
  $(LAYOUT_SHIFT_SDC) $(F)/eco.tcl $(F)/modes.tcl $(F)/loop_target.tcl $(F)/power_recovery.tcl))
$(R)/5_route.odb: $(S)/5_4_eco.md5
	$(call layout_run,run RUN_SCRIPT=$(F)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)

$(eval $(call layout_stamp,6_final,$(R)/5_route.odb $(R)/5_route.sdc $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) \
  $(F)/final_rc.tcl $(F)/final_corners.tcl $(F)/modes.tcl))
$(R)/6_final.gds: $(S)/6_final.md5
	$(call layout_run,do-finish do-gds)

# Constraints and the DEF come out of the same run as each database.
$(R)/1_synth.sdc: $(R)/1_synth.odb ;
$(R)/2_floorplan.sdc: $(R)/2_floorplan.odb ;
$(R)/3_place.sdc: $(R)/3_place.odb ;
$(R)/4_cts.sdc: $(R)/4_cts.odb ;
$(R)/5_1_grt.sdc: $(R)/5_1_grt.odb ;
$(R)/5_route.sdc: $(R)/5_route.odb ;
$(R)/6_final.def: $(R)/6_final.gds ;

floorplan: $(R)/2_floorplan.odb
place: $(R)/3_place.odb
cts: $(R)/4_cts.odb
global-route: $(R)/5_1_grt.odb
route: $(R)/5_3_fillcell.odb
eco: $(R)/5_route.odb
final: $(R)/6_final.gds
layout: final

.PHONY: FORCE
FORCE:

# CHECKS

# Every mode's constraints are read on the placed design, each in a session of
# its own.
CHECK_SDC_FILES = $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC)

check-place:
	status=0; \
	for sdc in $(CHECK_SDC_FILES); do \
	  $(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/check_constraints.tcl \
	    CHECK_SDC_FILE=$$sdc RUN_LOG_NAME_STEM=check_constraints_$$(basename $$sdc .sdc) || status=1; \
	done; \
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place || status=1; \
	exit $$status

# The check reads the placed design, or with CHECK_FLOORPLAN_STAGE=2_floorplan
# the floorplan, before the chains are stitched. CHECK_FLOORPLAN_DEF names
# another DEF of that stage, for the bad case.
CHECK_FLOORPLAN_STAGE ?= 3_place
CHECK_FLOORPLAN_DEF   ?= $(abspath $(R))/$(CHECK_FLOORPLAN_STAGE).odb.def

check-floorplan:
	$(LAYOUT_MAKE) $(CHECK_FLOORPLAN_STAGE).odb.def
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan$(subst _3_place,,_$(CHECK_FLOORPLAN_STAGE)) CHECK_FLOORPLAN_STAGE=$(CHECK_FLOORPLAN_STAGE) \
	  CHECK_FLOORPLAN_DEF=$(CHECK_FLOORPLAN_DEF)

# CONGESTION

# The nets on every gcell edge that global routing leaves over its adjusted
# capacity, by region and kind, from the last report of the stage.
CONGESTION_REPORT ?= $(LAYOUT_WORK)/reports/asap7/tone_engine/base/congestion_post_repair_timing.rpt

congestion-report: $(R)/5_1_grt.odb
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/congestion_nets.tcl RUN_LOG_NAME_STEM=congestion_nets \
	  FINAL_LAYOUT=$(abspath $(R))/5_1_grt.odb CONGESTION_REPORT=$(abspath $(CONGESTION_REPORT))

# The same edges drawn over the macros, with the corner crossbar in blue.
CONGESTION_IMAGE ?= $(LAYOUT_WORK)/congestion.png

.PHONY: congestion-image
congestion-image:
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/congestion_image.tcl RUN_LOG_NAME_STEM=congestion_image \
	  FINAL_LAYOUT=$(abspath $(R))/5_1_grt.odb CONGESTION_REPORT=$(abspath $(CONGESTION_REPORT)) \
	  IMAGE_SVG=$(LAYOUT_WORK)/congestion.svg
	convert $(LAYOUT_WORK)/congestion.svg $(CONGESTION_IMAGE)

# LUT READS

# How far the LUT banks' read pins lie from the corner crossbar, and the
# length of the read words, on any stage's database.
LUT_LAYOUT ?= $(R)/5_1_grt.odb

.PHONY: lut-reads
lut-reads:
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/lut_reads.tcl RUN_LOG_NAME_STEM=lut_reads \
	  FINAL_LAYOUT=$(abspath $(LUT_LAYOUT))

# AREA SPLIT

# The area split of a strip and the nets of each macro channel against its
# tracks. The nets are counted on the floorplan, because placement buffers the
# shared write nets once per macro. The bad case is a DEF without macros.
AREA_LAYOUT ?= $(R)/2_floorplan.odb
AREA_PLACED ?= $(R)/3_place.odb
AREA_FINAL  ?= $(R)/6_final.odb
AREA_SPLIT_BAD := $(LAYOUT_WORK)/area_split_bad.log

.PHONY: area-split area-split-bad
area-split:
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/area_split.tcl RUN_LOG_NAME_STEM=area_split \
	  FINAL_LAYOUT=$(abspath $(AREA_LAYOUT)) AREA_PLACED=$(abspath $(AREA_PLACED)) AREA_FINAL=$(abspath $(AREA_FINAL))

area-split-bad:
	if $(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/area_split.tcl RUN_LOG_NAME_STEM=area_split_bad \
	    FINAL_LAYOUT=$(LAYOUT_ROOT)/tests/cases/pin_sides_bad.def > $(AREA_SPLIT_BAD) 2>&1; then \
	  echo "area split passed its bad input"; exit 1; fi
	grep "FAIL area split: no macros" $(AREA_SPLIT_BAD) \
	  || { cat $(AREA_SPLIT_BAD); echo "area split failed without naming the missing macros"; exit 1; }
	echo "area split failed as it should"

# HOLD CELLS

# The hold cells of a layout by what they pad: SRAM inputs, register D
# inputs by unit, scan inputs, or logic in front of them. The bad case is a
# DEF with no hold cell.
HOLD_LAYOUT ?= $(R)/6_final.odb

.PHONY: hold-classes hold-classes-bad
hold-classes:
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes \
	  FINAL_LAYOUT=$(abspath $(HOLD_LAYOUT))

hold-classes-bad:
	if $(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes_bad \
	    FINAL_LAYOUT=$(LAYOUT_ROOT)/tests/cases/pin_sides_bad.def > $(LAYOUT_WORK)/hold_classes_bad.log 2>&1; then \
	  echo "hold classes passed a layout without hold cells"; exit 1; fi
	grep "FAIL hold classes: no hold cell" $(LAYOUT_WORK)/hold_classes_bad.log \
	  || { cat $(LAYOUT_WORK)/hold_classes_bad.log; echo "hold classes failed without naming the cause"; exit 1; }
	echo "hold classes failed as it should"

# PATHS BY GROUP

# The worst setup endpoints of a layout at one corner, sorted by unit and
# register, with the worst path of each group. PATH_SDC may name another
# grade's constraints, to time a layout against that grade's period.
PATH_LAYOUT ?= $(R)/6_final.odb
PATH_SPEF   ?= $(R)/6_final.spef
PATH_SDC    ?= $(LAYOUT_SDC)
PATH_CORNER ?= slow
PATH_LOG    ?= path_groups
PATH_TREE_BUILT ?= 1
PATH_WIRES ?=

path-groups:
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/path_groups.tcl RUN_LOG_NAME_STEM=$(PATH_LOG) \
	  FINAL_LAYOUT=$(abspath $(PATH_LAYOUT)) FINAL_SPEF=$(if $(PATH_SPEF),$(abspath $(PATH_SPEF))) \
	  PATH_SDC=$(abspath $(PATH_SDC)) PATH_CORNER=$(PATH_CORNER) PATH_TREE_BUILT=$(PATH_TREE_BUILT) PATH_WIRES=$(PATH_WIRES)

# PICTURES

# OpenROAD draws the picture offscreen, because the build that runs the layout
# stages has no drawing.
IMAGE_EXE    ?= openroad
IMAGE_WIDTH  ?= 800
LAYOUT_IMAGE ?= $(LAYOUT_WORK)/layout.png

placement-image:
	$(LAYOUT_MAKE) 3_place.odb.def
	QT_QPA_PLATFORM=offscreen $(LAYOUT_MAKE) run OPENROAD_EXE=$(IMAGE_EXE) \
	  RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/placement_image.tcl RUN_LOG_NAME_STEM=placement_image \
	  IMAGE_FILE=$(LAYOUT_WORK)/placement_full.png
	convert $(LAYOUT_WORK)/placement_full.png -filter Box -resize $(IMAGE_WIDTH)x $(LAYOUT_WORK)/placement.png

layout-image: $(LAYOUT_IMAGE)

$(LAYOUT_IMAGE): $(R)/6_final.def
	QT_QPA_PLATFORM=offscreen $(LAYOUT_MAKE) run OPENROAD_EXE=$(IMAGE_EXE) \
	  RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/placement_image.tcl RUN_LOG_NAME_STEM=layout_image \
	  IMAGE_DEF=$(R)/6_final.def IMAGE_FILE=$(LAYOUT_WORK)/layout_full.png
	convert $(LAYOUT_WORK)/layout_full.png -filter Box -resize $(IMAGE_WIDTH)x $@

# COPY PATHS

# The register file's copy paths at one corner, with the ends that set the
# worst hold beside them (scripts/copy_paths.tcl). COPY_LAYOUT is the routed
# database before the ECO, extracted as the ECO extracts it, unless
# COPY_SPEF names its wires or COPY_EXTRACT is cleared for an earlier stage.
# SIGNOFF_TSV adds sign-off's slacks at the same mode and corner.
COPY_LAYOUT  ?= $(R)/5_3_fillcell.odb
COPY_SPEF    ?=
COPY_EXTRACT ?= 1
COPY_CORNER  ?= fast
COPY_TABLE   ?= $(LAYOUT_WORK)/copy_paths_$(COPY_CORNER).txt
COPY_LOG     ?= copy_paths_$(COPY_CORNER)

.PHONY: copy-paths
copy-paths:
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/copy_paths.tcl RUN_LOG_NAME_STEM=$(COPY_LOG) \
	  FINAL_LAYOUT=$(abspath $(COPY_LAYOUT)) $(if $(COPY_SPEF),FINAL_SPEF=$(abspath $(COPY_SPEF))) \
	  COPY_EXTRACT=$(COPY_EXTRACT) COPY_CORNER=$(COPY_CORNER) COPY_TABLE=$(abspath $(COPY_TABLE)) \
	  CLOCK_SDC=$(LAYOUT_SDC) COPY_SKEW_LIMIT=$(COPY_SKEW_LIMIT) COPY_OVER_MAX=$(COPY_OVER_MAX) \
	  SIGNOFF_TSV=$(SIGNOFF_TSV)

# LEAF BUFFERS

# Where each leaf buffer of the hook's trees stands against its gates in a
# layout that keeps them, its leaf net's routed length and its gates' clock
# arrival at SS (scripts/leaf_positions.tcl). The bad case is run 81's final
# layout, which has no leaves.
LEAF_BAD_LAYOUT := $(LAYOUT_ROOT)/build/compact_b/layout/results/asap7/tone_engine/base/6_final.odb

.PHONY: leaf-positions leaf-positions-bad
leaf-positions:
	$(call final_check,leaf_positions) CLOCK_SDC=$(LAYOUT_SDC) FINAL_SPEF=$(abspath $(FINAL_SPEF))

leaf-positions-bad:
	if $(call final_check,leaf_positions) RUN_LOG_NAME_STEM=leaf_positions_bad FINAL_LAYOUT=$(LEAF_BAD_LAYOUT) \
	    CLOCK_SDC=$(LAYOUT_SDC) > $(LAYOUT_WORK)/leaf_positions_bad.log 2>&1; then \
	  echo "leaf positions passed a layout without leaves"; exit 1; fi
	grep "FAIL leaves: no leaf buffer" $(LAYOUT_WORK)/leaf_positions_bad.log \
	  || { tail -5 $(LAYOUT_WORK)/leaf_positions_bad.log; echo "leaf positions failed without naming the cause"; exit 1; }
	echo "leaf positions failed as it should"

# PORT SKEW

# The port registers' clock arrival at SS against their mean, for each
# clock's budgeted ports, on any stage from the global route on: the
# extracted wires where PORT_SKEW_SPEF names them, else the global route's
# (scripts/port_skew.tcl). The bad case is a placed test layout without a
# clock tree or global route.
PORT_SKEW_LAYOUT ?= $(R)/5_1_grt.odb
PORT_SKEW_SPEF   ?=

.PHONY: port-skew port-skew-bad
port-skew:
	$(call final_check,port_skew) RUN_LOG_NAME_STEM=port_skew_$(basename $(notdir $(PORT_SKEW_LAYOUT))) \
	  FINAL_LAYOUT=$(abspath $(PORT_SKEW_LAYOUT)) CLOCK_SDC=$(LAYOUT_SDC) \
	  $(if $(PORT_SKEW_SPEF),FINAL_SPEF=$(abspath $(PORT_SKEW_SPEF)))

port-skew-bad:
	if $(MAKE) --no-print-directory port-skew PORT_SKEW_LAYOUT=$(LAYOUT_ROOT)/tests/cases/pin_sides_bad.def \
	    > $(LAYOUT_WORK)/port_skew_bad.log 2>&1; then \
	  echo "port skew passed a layout without a tree"; exit 1; fi
	grep "FAIL port skew" $(LAYOUT_WORK)/port_skew_bad.log \
	  || { tail -5 $(LAYOUT_WORK)/port_skew_bad.log; echo "port skew failed without naming the cause"; exit 1; }
	echo "port skew failed as it should"

# HOLD ENDS

# Every end under the routed ECO's hold margin on a stage's database, by
# class, in each mode at the fast corner (scripts/hold_ends.tcl).
HOLD_ENDS_STAGE  ?= 5_1_grt
HOLD_ENDS_MARGIN ?= 13.5
HOLD_ENDS_SPEF   ?=

.PHONY: hold-ends
hold-ends:
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/hold_ends.tcl RUN_LOG_NAME_STEM=hold_ends_$(HOLD_ENDS_STAGE) \
	  HOLD_ENDS_STAGE=$(HOLD_ENDS_STAGE) HOLD_ENDS_MARGIN=$(HOLD_ENDS_MARGIN) HOLD_ENDS_FLOW_DIR=$(LAYOUT_FLOW_DIR) \
	  $(if $(HOLD_ENDS_SPEF),HOLD_ENDS_SPEF=$(abspath $(HOLD_ENDS_SPEF)))

# CELL AREA BY KIND

# The standard-cell area of final layouts split into the routed ECO's hold
# cells, clock cells by where they stand in the tree, and the logic
# (scripts/cell_area_split.py). The bad case is a DEF with a master that has
# no size.
CELL_AREA_DEFS ?= $(R)/6_final.def

.PHONY: cell-area cell-area-bad
cell-area:
	python3 $(LAYOUT_ROOT)/scripts/cell_area_split.py $(FLOW_HOME)/platforms/asap7/lef $(CELL_AREA_DEFS)

cell-area-bad:
	mkdir -p $(LAYOUT_WORK)
	sed -e '0,/ BUFx2_ASAP7_75t_L / s// NO_SUCH_CELL /' $(LAYOUT_ROOT)/tests/cases/pin_sides_bad.def > $(LAYOUT_WORK)/cell_area_bad.def
	grep -q NO_SUCH_CELL $(LAYOUT_WORK)/cell_area_bad.def || { echo "cell area bad case: no cell to rename"; exit 1; }
	if python3 $(LAYOUT_ROOT)/scripts/cell_area_split.py $(FLOW_HOME)/platforms/asap7/lef $(LAYOUT_WORK)/cell_area_bad.def \
	    > $(LAYOUT_WORK)/cell_area_bad.log 2>&1; then \
	  echo "cell area passed a DEF with an unknown master"; exit 1; \
	fi
	grep "FAIL cell area: .*no size for NO_SUCH_CELL" $(LAYOUT_WORK)/cell_area_bad.log && echo "cell area failed as it should"

# CLOCK POWER ESTIMATE

# The flow's power estimate by instance on a stage, summed by clock kind.
# TREE_POWER_ACTIVITY names a sign-off activity table whose rates the clock
# gates take (run 81's for the third layout's trees).
TREE_POWER_STAGE    ?= 5_1_grt
TREE_POWER_CORNER   ?= slow
TREE_POWER_DIR       = $(LAYOUT_BUILD)/tree_power
TREE_POWER_ACTIVITY ?=
TREE_POWER_SPEF     ?=

.PHONY: tree-power
tree-power:
	mkdir -p $(TREE_POWER_DIR)
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/tree_power.tcl RUN_LOG_NAME_STEM=tree_power_$(TREE_POWER_STAGE) \
	  TREE_POWER_STAGE=$(TREE_POWER_STAGE) TREE_POWER_CORNER=$(TREE_POWER_CORNER) \
	  TREE_POWER_TABLE=$(TREE_POWER_DIR)/$(TREE_POWER_STAGE)$(if $(TREE_POWER_ACTIVITY),_rated).tsv \
	  $(if $(TREE_POWER_ACTIVITY),TREE_POWER_ACTIVITY=$(abspath $(TREE_POWER_ACTIVITY))) \
	  $(if $(TREE_POWER_SPEF),TREE_POWER_SPEF=$(abspath $(TREE_POWER_SPEF)))
	python3 $(LAYOUT_ROOT)/scripts/cell_area_split.py $(FLOW_HOME)/platforms/asap7/lef \
	  $(TREE_POWER_DIR)/$(TREE_POWER_STAGE)$(if $(TREE_POWER_ACTIVITY),_rated).def:$(TREE_POWER_DIR)/$(TREE_POWER_STAGE)$(if $(TREE_POWER_ACTIVITY),_rated).tsv

# CONSTANT TREES

# The scan_en and test_mode trees' slew with the constants lifted, on the
# final layout or the database that TREE_SLEW_LAYOUT names. The limit is the
# kit's 320 ps.
TREE_SLEW_LIMIT  ?= 320
TREE_SLEW_LAYOUT ?= $(R)/6_final.odb
TREE_SLEW_SPEF   ?= $(R)/6_final.spef

.PHONY: constant-tree-slew
constant-tree-slew:
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/constant_tree_slew.tcl RUN_LOG_NAME_STEM=constant_tree_slew \
	  FINAL_LAYOUT=$(abspath $(TREE_SLEW_LAYOUT)) $(if $(TREE_SLEW_SPEF),FINAL_SPEF=$(abspath $(TREE_SLEW_SPEF))) \
	  CLOCK_SDC=$(LAYOUT_SDC) TREE_SLEW_LIMIT=$(TREE_SLEW_LIMIT)

# The bad case puts the kit's smallest delay cell in place of the scan_en
# tree's cell with the most loads, as a repair once did on the test_mode
# tree.
.PHONY: constant-tree-slew-bad
constant-tree-slew-bad:
	mkdir -p $(LAYOUT_WORK)/constant_tree_bad
	$(MAKE) --no-print-directory constant-tree-slew > $(LAYOUT_WORK)/constant_tree_bad/pass.log 2>&1
	cell=$$(sed -n 's|^scan_en heaviest cell \([^ ,]*\), .*|\1|p' $(LAYOUT_WORK)/constant_tree_bad/pass.log); \
	test -n "$$cell" || { echo "constant trees bad case: no scan_en cell in the pass log"; exit 1; }; \
	sed -e "s|^\( *- $$cell \)[A-Za-z0-9_]*|\1HB1xp67_ASAP7_75t_L|" $(R)/6_final.def > $(LAYOUT_WORK)/constant_tree_bad/bad.def; \
	grep -q "^ *- $$cell HB1xp67_ASAP7_75t_L" $(LAYOUT_WORK)/constant_tree_bad/bad.def || { echo "constant trees bad case: $$cell not replaced"; exit 1; }; \
	if $(MAKE) --no-print-directory constant-tree-slew TREE_SLEW_LAYOUT=$(LAYOUT_WORK)/constant_tree_bad/bad.def \
	    > $(LAYOUT_WORK)/constant_tree_bad/bad.log 2>&1; then \
	  echo "constant trees passed with $$cell as a delay cell"; exit 1; \
	fi; \
	grep "FAIL constant trees: pins over" $(LAYOUT_WORK)/constant_tree_bad/bad.log && echo "constant trees failed as they should with $$cell as a delay cell"
