# THE COMPACT STRIP'S SECOND LAYOUT

# tone_engine_compact_b is tone_engine_lp's netlist laid out once more in the
# compact strip's slot and floorplan, with the register file's copy groups
# under one branch of the clock tree each and release 1.0's routed ECO hold
# margin. Its RTL, bench and synthesis are the power recovery's (build/lp);
# its layout is in build/compact_b. Its limits are the compact strip's with
# hold and standard-cell area goals.
include = ["signoff/tone_engine_compact_b.limits.toml", "signoff/tone_engine.shared.toml"]
design = "design_lp.json"

# A tree trial's database is named with -D build=compact_b_trialN, and a
# stage's DEF with -D stage=4_cts.odb (for the equivalence of a trial netlist).
[vars]
build = "compact_b"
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

# A drop-in for the compact strip: run 74's ports, pins, their order and the
# outline stay.
[frozen]
start = "build/compact/layout/results/asap7/tone_engine/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
