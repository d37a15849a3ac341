# STUDY: ONE STEP OF THE POWER RECOVERY

# The layout of make final LP=reads: the wrapper's clock gates and the four-bank read, with every read register still clocked for each pixel (eco/lp1/steps/reads.patch), laid out with the variant's flow
# settings. Only its power in the window and its timing are read from it
# (signoff run --only power and --only timing). The RTL that the design file
# names is revision 2's, which the step's differs from only in its clock
# gates and bank reads, and no check of the RTL is run here. The workload is
# revision 2's bench, which the step's netlist runs unchanged.
include = ["signoff/tone_engine_lp.limits.toml", "signoff/tone_engine.shared.toml"]
name = "tone_engine_lp_reads"
design = "design_eco1.json"

[files]
synth = "build/lp_reads/synth/tone_engine.v"
def = "build/lp_reads/layout/results/asap7/tone_engine/base/6_final.def"
gds = "build/lp_reads/layout/results/asap7/tone_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tone_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tone_engine_shift.sdc"]
