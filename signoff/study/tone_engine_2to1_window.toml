# STUDY: THE DERIVATIVE'S POWER IN THE STREAMING WINDOW

# Run 57, the derivative as released, with the files and modes of its
# released configuration and the respin's locked limits in place of its own.
# Those are the derivative's limits with the power window of tone_engine_lp
# (the workload's traffic_start_ns to traffic_end_ns) and the respin's goals
# added, so the window's figures compare with the strip's layouts and with
# the respin's. The power recovery's limits would bound the die by the
# strip's outline instead of the slot. Only the power check is run, for the
# split by class in the respin's record. It signs nothing off.
include = ["signoff/tone_engine_2to1_b.limits.toml", "signoff/tone_engine.shared.toml"]
name = "tone_engine_2to1_window"
design = "design_eco1.json"

[files]
synth = "build/eco1/synth/tone_engine.v"
def = "build/2to1/layout/results/asap7/tone_engine/base/6_final.def"
gds = "build/2to1/layout/results/asap7/tone_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tone_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tone_engine_shift.sdc"]
