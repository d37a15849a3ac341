# Last step of the 2:1 derivative's floorplan, once the power grid is built:
# the pins, so that the floorplan is judged with them before any placement,
# and the spare cells.
# Usage: POST_PDN_TCL in flow/config_2to1.mk.
# The platform's pin layers belong to the placement stage, so the floorplan
# is told the horizontal one.
if {![info exists ::env(IO_PLACER_H)]} {
  set ::env(IO_PLACER_H) $::env(FLOORPLAN_PIN_LAYER)
}
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
