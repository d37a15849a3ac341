# REVISION 3 OF THE 2:1 DERIVATIVE

# Block revision 3 adds the commit interrupt to the 2:1 derivative as a
# metal-only change of its routed database (layout run 57), made on its spare
# cells: the derivative's limits, revision 3's RTL (release 1.0's with the
# patches in eco/eco1 and then eco/eco2, applied by make under
# build/2to1_eco2) and its bench. The equivalence reference is revision 3
# synthesized whole with release 1.0's settings.
include = ["signoff/tone_engine_2to1.limits.toml", "signoff/tone_engine.shared.toml"]
design = "design_eco2.json"

[files]
synth = "build/2to1_eco2/synth/tone_engine.v"
def = "build/2to1_eco2/layout/results/asap7/tone_engine/eco2/6_final.def"
gds = "build/2to1_eco2/layout/results/asap7/tone_engine/eco2/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/tone_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tone_engine_shift.sdc"]

# FROZEN LAYOUT

# A metal-only change: every cell of run 57, fill included, keeps its master,
# place and orientation, and the ports, pins, their order, the outline and
# the clock tree are unchanged. Nothing is excepted.
[frozen]
start = "build/2to1/layout/results/asap7/tone_engine/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# METAL-ONLY TARGETS

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The derived change gives 34 nets new pins, 15 of them new nets. The router
# may also move a neighbouring wire to make way, so the cap allows six such
# moves on top; a full or wide reroute would pass it by hundreds.
[[goal]]
figure = "nets_rerouted"
max = 40
