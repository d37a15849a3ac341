# THE RESPIN'S CHECKS

# The project's checks on tone_engine_2to1_b that make signoff runs before
# the sign-off command, in order.
RESPIN_SIGNOFF_STEPS = check-floorplan signoff-scripts
