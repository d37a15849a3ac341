# THE COMPACT STRIP

# tone_engine_compact is tone_engine_lp's netlist laid out anew in the
# parent's shorter slot, 266.544 x 73.440 um. Its RTL, bench and synthesis are
# the power recovery's (build/lp); its layout is in build/compact. Its limits
# are the power recovery's with the slot's area in place of release 1.0's
# outline goal.
include = ["signoff/tone_engine_compact.limits.toml", "signoff/tone_engine.shared.toml"]
design = "design_lp.json"

[files]
synth = "build/lp/synth/tone_engine.v"
def = "build/compact/layout/results/asap7/tone_engine/base/6_final.def"
gds = "build/compact/layout/results/asap7/tone_engine/base/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/tone_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tone_engine_shift.sdc"]

# SLOT

# The strip keeps run 66's ports and their order. The east edge moves, so
# the pins' positions are held by the project's floorplan check instead.
[frozen]
start = "build/lp/layout/results/asap7/tone_engine/base/6_final.def"
keep = ["ports", "pin_order"]
