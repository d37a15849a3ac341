# STUDY: REVISION 2'S POWER IN THE STREAMING WINDOW
#
# Run 55 (revision 2, the released ECO layout) judged with the power
# recovery's limits, which add the power window on the workload's
# traffic_start_ns to traffic_end_ns and the macro power goal. This is a
# study configuration: it signs nothing off, and the released configurations
# stay as they are. make power-study runs its power check only, and that of
# the released configuration for the whole run, for the split by kind in
# the power record.
include = ["signoff/tone_engine_lp.limits.toml", "signoff/tone_engine.shared.toml"]
name = "tone_engine_eco1_window"
design = "design_eco1.json"

[files]
synth = "build/eco1/synth/tone_engine.v"
def = "build/eco1/layout/results/asap7/tone_engine/eco1/6_final.def"
gds = "build/eco1/layout/results/asap7/tone_engine/eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tone_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tone_engine_shift.sdc"]
