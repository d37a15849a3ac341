# FUNCTION AND SHIFT

# Shift holds checks that function lacks (the raw resets, the ends of the
# pclk chain) and opens every clock gate, so repairs after the tree time both
# modes at both corners. Naming the first mode drops the constraints read so
# far, and function is read again with the tree in place.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(LAYOUT_SDC_FILE)
read_sdc -mode shift $::env(LAYOUT_SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)

set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]
