# THE COMPACT STRIP'S THIRD LAYOUT

# tone_engine_compact_c is tone_engine_lp's netlist laid out once more in the
# compact strip's slot, floorplan and register-file branches, with a leaner
# tree below each branch and a power recovery in the routed ECO. Its RTL,
# bench and synthesis are the power recovery's (build/lp); its layout is in
# build/compact_c. Its limits are the second layout's with logic power in the
# window and a setup margin.
include = ["signoff/tone_engine_compact_c.limits.toml", "signoff/tone_engine.shared.toml"]
design = "design_lp.json"

# A tree trial's database is named with -D build=compact_c_trialN, and a
# stage's DEF with -D stage=4_cts.odb (for the equivalence of a trial netlist).
[vars]
build = "compact_c"
stage = "6_final"

[files]
synth = "build/lp/synth/tone_engine.v"
def = "build/$build/layout/results/asap7/tone_engine/base/$stage.def"
gds = "build/$build/layout/results/asap7/tone_engine/base/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/tone_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tone_engine_shift.sdc"]

# SLOT

# A drop-in for the second layout: run 81's ports, pins, their order and the
# outline stay.
[frozen]
start = "build/compact_b/layout/results/asap7/tone_engine/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
