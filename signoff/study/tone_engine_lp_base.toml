# STUDY: THE BASELINE LAYOUT

# Revision 2's synthesis laid out anew with release 1.0's flow, settings,
# outline, macros and pins (make final LP=base), judged with the power
# recovery's limits. Its timing, hold cells, SLVT share and power in the
# window are the reference for the variant's margins. It signs nothing off.
include = ["signoff/tone_engine_lp.limits.toml", "signoff/tone_engine.shared.toml"]
name = "tone_engine_lp_base"
design = "design_eco1.json"

[files]
synth = "build/eco1/synth/tone_engine.v"
def = "build/lp_base/layout/results/asap7/tone_engine/base/6_final.def"
gds = "build/lp_base/layout/results/asap7/tone_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tone_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tone_engine_shift.sdc"]
