# ECO REPAIR

# laypnr's setup repair also moves cells along late paths, places a crowded
# die again and rebuilds cones of logic. On a frozen layout the ECO's repairs
# may only size new cells and add buffers, so these steps are left out.
LAYOUT_ECO_REPAIR_ARGS := -skip_cell_moves -skip_placing_again -skip_remap
