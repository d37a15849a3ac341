include = "signoff/tone_engine.limits.toml"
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

# MACROS

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan"
