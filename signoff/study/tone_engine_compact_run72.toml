# STUDY: RUN 72

# The compact strip's kept floorplan with release 1.0's routed ECO margins,
# hold 13.5 ps and setup 50 ps (make final COMPACT=1 COMPACT_TRIAL=72),
# judged with the second compact layout's limits. Its hold classes,
# standard-cell area and loop are the hold recovery's baseline. It signs
# nothing off.
include = ["signoff/tone_engine_compact_b.limits.toml", "signoff/tone_engine.shared.toml"]
name = "tone_engine_compact_run72"
design = "design_lp.json"

[files]
synth = "build/lp/synth/tone_engine.v"
def = "build/compact_trial72/layout/results/asap7/tone_engine/base/6_final.def"
gds = "build/compact_trial72/layout/results/asap7/tone_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tone_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tone_engine_shift.sdc"]
