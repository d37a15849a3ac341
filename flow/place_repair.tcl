# SETUP REPAIR

# Timing-driven placement leaves a few long register-file read paths short of
# the period, so setup is repaired once before legalization. Hold waits for the
# clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
