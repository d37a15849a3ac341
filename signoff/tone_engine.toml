include = ["signoff/tone_engine.limits.toml", "signoff/tone_engine.shared.toml"]
design = "design.json"

[files]
synth = "build/synth/tone_engine.v"
def = "build/layout/results/asap7/tone_engine/base/6_final.def"
gds = "build/layout/results/asap7/tone_engine/base/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/tone_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tone_engine_shift.sdc"]
