# REVISION 2

# Block revision 2 adds the histogram window as an ECO on release 1.0's routed
# database: the same limits, pins and outline, revision 2's RTL (release
# 1.0's with the patches in eco/eco1, applied by make under build/eco1) and
# its bench. The equivalence reference is revision 2 synthesized whole with
# release 1.0's settings.
include = ["signoff/tone_engine.limits.toml", "signoff/tone_engine.shared.toml"]
design = "design_eco1.json"

[files]
synth = "build/eco1/synth/tone_engine.v"
def = "build/eco1/layout/results/asap7/tone_engine/eco1/6_final.def"
gds = "build/eco1/layout/results/asap7/tone_engine/eco1/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/tone_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tone_engine_shift.sdc"]

# FROZEN LAYOUT

# Every cell of release 1.0's final layout keeps its place, and the ports,
# pins, their order and the outline are unchanged. Fill is the one
# exception: it is removed so that the new cells find free sites and is
# inserted again around them. The check leaves fill cells out of the
# placement comparison itself (an except entry for FILLER_* matched no
# change), so no entry is listed.
[frozen]
start = "build/layout/results/asap7/tone_engine/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO TARGETS

# No start cell moves, and the cells added stay within the plan's estimate of
# 500 to 700 (121 flops, about 350 gates, and hold buffers).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 700
