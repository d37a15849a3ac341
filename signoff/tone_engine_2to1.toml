# THE 2:1 DERIVATIVE

# tone_engine_2to1 is block revision 2 laid out anew in the parent's 2:1 slot,
# with spare cells. Its own limits are release 1.0's with the die area bounded
# by the slot. The RTL and bench are revision 2's (release 1.0's with the
# patches in eco/eco1, applied by make under build/eco1), and so is the
# synthesized netlist that its layout starts from.
include = ["signoff/tone_engine_2to1.limits.toml", "signoff/tone_engine.shared.toml"]
design = "design_eco1.json"

[files]
synth = "build/eco1/synth/tone_engine.v"
def = "build/2to1/layout/results/asap7/tone_engine/base/6_final.def"
gds = "build/2to1/layout/results/asap7/tone_engine/base/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/tone_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tone_engine_shift.sdc"]
