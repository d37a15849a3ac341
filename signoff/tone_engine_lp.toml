# THE POWER RECOVERY

# tone_engine_lp is block revision 2 in function with each SRAM clock pin
# behind a gate opened by its access, four LUT banks read for each pixel and
# the read registers clocked only for the banks read. Its RTL and bench are
# revision 2's with the patches in eco/lp1 (applied by make under build/lp),
# and it is laid out anew in release 1.0's outline. Its limits add the power
# window and the bound on the SRAMs' power in it.
include = ["signoff/tone_engine_lp.limits.toml", "signoff/tone_engine.shared.toml"]
design = "design_lp.json"

[files]
synth = "build/lp/synth/tone_engine.v"
def = "build/lp/layout/results/asap7/tone_engine/base/6_final.def"
gds = "build/lp/layout/results/asap7/tone_engine/base/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/tone_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tone_engine_shift.sdc"]

# SLOT

# The variant takes revision 2's place in the parent, so run 55's ports,
# pins, their order and the outline are kept. Its cells, tree and wires are
# new.
[frozen]
start = "build/eco1/layout/results/asap7/tone_engine/eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
