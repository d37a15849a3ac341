BUILD ?= build
THREADS ?= 8
CURVE_SEGMENTS ?= 64
RTL_FILES ?= $(if $(wildcard rtl/files.f),$(shell sed -e 's|//.*||' -e 's|#.*||' rtl/files.f))

# LIBRARIES

# SS corner, LVT before SLVT, and the macro view last because the first file
# sets the units.
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY := $(foreach vt,LVT SLVT,\
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(ASAP7_LIB)/fakeregfile_128x64.lib

# SYNTHESIS

# The default curve size goes to build/synth, which layout reads. Other sizes
# are kept apart for comparison only. SYNTH_BUILD names another build folder's
# synthesis, for a layout that reuses it. --no-guess makes an SDC line that fails
# an error, because the port delays would otherwise go missing with a warning.
SYNTH_DIR := $(or $(SYNTH_BUILD),$(BUILD))/synth$(if $(filter-out 64,$(CURVE_SEGMENTS)),/segments$(CURVE_SEGMENTS))
SYNTH_SDC := $(or $(FUNC_SDC),constraints/tone_engine_func.sdc)

.PHONY: synth equiv

synth: $(SYNTH_DIR)/tone_engine.v

# The checksums of the inputs decide whether synthesis runs again, not their
# dates, so a fresh checkout of the same files reuses the netlist.
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk

$(SYNTH_DIR)/inputs.md5: FORCE
	@mkdir -p $(@D)
	@{ echo "CURVE_SEGMENTS $(CURVE_SEGMENTS)"; md5sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Synthesis: inputs changed"; fi

$(SYNTH_DIR)/tone_engine.v: $(SYNTH_DIR)/inputs.md5
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	gatesyn --no-guess tools/synth.tcl $(SYNTH_DIR) $(CURVE_SEGMENTS) $(THREADS) $(SYNTH_SDC) \
	    "$(strip $(LIBERTY))" $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cell_mix.rpt

# EQUIVALENCE

# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with its inputs in in/. scan_out is tied low in the RTL and
# driven by the chains after layout, so both sides drop it.
EQUIV_DIR := $(BUILD)/equiv
EQUIV_NETLIST ?= $(SYNTH_DIR)/tone_engine.v
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800

comma := ,
space := $(subst x,,x x)
LIBERTY_YAML = $(subst $(space),$(comma)$(space),$(foreach file,$(strip $(LIBERTY)),'$(file)'))

equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top tone_engine $(addprefix --lib ,$(LIBERTY)) --blackbox fakeregfile_128x64 \
	    -G CURVE_SEGMENTS=$(CURVE_SEGMENTS) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { cat $(EQUIV_DIR)/ref.log; exit 1; }
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)/$$1wire$$2/m' \
	    $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(LIBERTY_YAML)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@WALL_S@|$(EQUIV_WALL_S)|" tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(readlink -f $(EQUIV_DIR))" && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep -h "Verdict" eqcheck.out; exit $$status
