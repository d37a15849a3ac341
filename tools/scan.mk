# SCAN SHIFT SIMULATION

# Poppy runs the final netlist in four states from X, with the kit's cell
# models and their specify blocks off.
SCAN_SIMULATOR = poppy sim -nospecify --top scan_shift_tb
