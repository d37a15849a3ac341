# SPEED GRADE 1200

# The block closed at 833 ps (1.2 GHz) at SS: release 1.0's RTL, SRAMs, bench
# and outline. The locked limits give 0.941 ns as the longest core period; the
# grade's design file sets clk to 0.833 ns, which the bench takes as its period
# and the sign-off as the target that the constraints must meet.
include = ["signoff/tone_engine.limits.toml", "signoff/tone_engine.shared.toml"]
design = "design_1200.json"

[files]
synth = "build/1200/synth/tone_engine.v"
def = "build/1200/layout/results/asap7/tone_engine/base/6_final.def"
gds = "build/1200/layout/results/asap7/tone_engine/base/6_final.gds"

# MODES

# The function mode times clk at 833 ps. Shift runs both clocks at the 5 ns
# shift period in every grade, so release 1.0's shift constraints serve.
[[mode]]
name = "func"
sdc = ["constraints/tone_engine_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tone_engine_shift.sdc"]

# DROP-IN FOR RELEASE 1.0

# The grade replaces release 1.0 in its parent, so its pins (shapes and
# layers), their order on each edge, and its die and core are those of
# release 1.0's final layout, which `make signoff GRADE=1200` builds first.
[frozen]
start = "build/layout/results/asap7/tone_engine/base/6_final.def"
keep = ["pins", "pin_order", "outline"]
