# CORNER CROSSBAR IN THE BAND

# In the 2:1 slot the LUT pairs stand round a middle band, north pairs over
# it and south pairs under it, with their read pins facing it. Left to
# itself, global placement pulled the corner crossbar's registers to the
# cluster's east end, toward the interpolators, 69 um from the farthest read
# pin (run 57). Where the settings give CROSSBAR_REGION (width and height in
# um), the crossbar's cells are held to a region of that size at the band's
# middle: the middle of the LUT cluster's width and of the band's height.
# Usage: sourced by flow/floorplan_2to1_b.tcl once the macros are placed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(CROSSBAR_REGION) region_width region_height

set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set lut_west ""
set lut_east ""
set north_bottom ""
set south_top ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *u_lut_bank* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set lut_west [expr {$lut_west eq "" ? [$box xMin] : min($lut_west, [$box xMin])}]
  set lut_east [expr {$lut_east eq "" ? [$box xMax] : max($lut_east, [$box xMax])}]
  if {([$box yMin] + [$box yMax]) / 2 > $core_middle} {
    set north_bottom [expr {$north_bottom eq "" ? [$box yMin] : min($north_bottom, [$box yMin])}]
  } else {
    set south_top [expr {$south_top eq "" ? [$box yMax] : max($south_top, [$box yMax])}]
  }
}
if {$north_bottom eq "" || $south_top eq ""} {
  utl::error FLW 955 "The crossbar's band needs LUT banks both north and south of the core's middle."
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set middle_x [expr {($lut_west + $lut_east) / 2}]
set middle_y [expr {($north_bottom + $south_top) / 2}]
set half_width [expr {round($region_width * $dbu / 2 / $site_width) * $site_width}]
set rows [expr {round($region_height * $dbu / $row_height)}]
set bottom [expr {$middle_y - $rows * $row_height / 2}]
set bottom [expr {[$core yMin] + (($bottom - [$core yMin]) / $row_height) * $row_height}]
set top [expr {$bottom + $rows * $row_height}]
if {$top > $north_bottom || $bottom < $south_top} {
  utl::error FLW 956 "The crossbar's region does not fit in the band."
}

set region [odb::dbRegion_create $block corner_crossbar]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$middle_x - $half_width}] $bottom [expr {$middle_x + $half_width}] $top
set group [odb::dbGroup_create $region corner_crossbar]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_corner_crossbar.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  utl::error FLW 952 "No cell of u_corner_crossbar for its region."
}
puts [format "Crossbar band: %d cells in %.3f to %.3f um by %.3f to %.3f um, band %.3f to %.3f um" $members \
  [expr {double($middle_x - $half_width) / $dbu}] [expr {double($middle_x + $half_width) / $dbu}] \
  [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}] \
  [expr {double($south_top) / $dbu}] [expr {double($north_bottom) / $dbu}]]
