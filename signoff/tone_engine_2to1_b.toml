# THE 2:1 DERIVATIVE'S RESPIN

# tone_engine_2to1_b is block revision 3 synthesized whole from release 1.0's
# RTL with the patches in eco/eco1, eco/eco2 and eco/lp1 (applied by make
# under build/2to1_b), laid out anew in the 2:1 slot with the power
# recovery's SRAM clock gates, the register file's branches, the compact
# strip's routed ECO with the power recovery, and fresh spare cells. Its
# limits are the derivative's with the power window and the respin's goals.
include = ["signoff/tone_engine_2to1_b.limits.toml", "signoff/tone_engine.shared.toml"]
design = "design_2to1_b.json"

# A trial's database is named with -D build=2to1_b_trialN, and a stage's DEF
# with -D stage=4_cts.odb.
[vars]
build = "2to1_b"
stage = "6_final"

[files]
synth = "build/2to1_b/synth/tone_engine.v"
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

# A drop-in for revision 3 in the parent's 2:1 slot: run 57's ports, pins,
# their order and the outline stay.
[frozen]
start = "build/2to1/layout/results/asap7/tone_engine/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
