# Last step of the respin's floorplan, once the power grid is built: the
# derivative's pins and spare cells as in run 57, then, where the settings
# give CROSSBAR_REGION, the corner crossbar's region at the band's middle.
# Usage: POST_PDN_TCL in flow/config_2to1_b.mk.
source [file join [file dirname [info script]] floorplan_2to1.tcl]
if {[info exists ::env(CROSSBAR_REGION)] && $::env(CROSSBAR_REGION) ne ""} {
  source [file join [file dirname [info script]] crossbar_band.tcl]
}
