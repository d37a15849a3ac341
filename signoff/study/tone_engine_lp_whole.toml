# STUDY: THE VARIANT'S POWER OVER THE WHOLE RUN

# tone_engine_lp's final layout judged with the strip's limits, which count
# the power over the whole workload, LUT load included, for comparison with
# run 55's released figure. Only its power check is run (make
# power-study-lp). It signs nothing off.
include = ["signoff/tone_engine.limits.toml", "signoff/tone_engine.shared.toml"]
name = "tone_engine_lp_whole"
design = "design_lp.json"

[files]
synth = "build/lp/synth/tone_engine.v"
def = "build/lp/layout/results/asap7/tone_engine/base/6_final.def"
gds = "build/lp/layout/results/asap7/tone_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tone_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tone_engine_shift.sdc"]
