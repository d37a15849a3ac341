# CORNER CROSSBAR REGION

# Left to itself, global placement puts the corner crossbar beside the east
# end of the macro row, level with the macros, and all 480 LUT read nets run
# east over the row to it. Its registers are held to a region under the
# middle of the LUT banks instead, just below the row's halo, so that each
# channel's read word turns south into the band and meets the crossbar there.
lassign $::env(CROSSBAR_REGION) region_width region_height
set lut_west ""
set lut_east ""
set row_bottom ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set row_bottom [expr {$row_bottom eq "" ? [$box yMin] : min($row_bottom, [$box yMin])}]
  if {[string match *u_lut_bank* [$inst getName]]} {
    set lut_west [expr {$lut_west eq "" ? [$box xMin] : min($lut_west, [$box xMin])}]
    set lut_east [expr {$lut_east eq "" ? [$box xMax] : max($lut_east, [$box xMax])}]
  }
}
if {$lut_west eq "" || $row_bottom eq ""} {
  utl::error FLW 951 "No LUT bank placed for the crossbar's region."
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set middle [expr {($lut_west + $lut_east) / 2}]
set half_width [expr {round($region_width * $dbu / 2 / $site_width) * $site_width}]
set top [expr {$row_bottom - round(2.0 * $dbu)}]
set top [expr {[$core yMin] + (($top - [$core yMin]) / $row_height) * $row_height}]
set bottom [expr {$top - round($region_height * $dbu / $row_height) * $row_height}]

set region [odb::dbRegion_create $block corner_crossbar]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$middle - $half_width}] $bottom [expr {$middle + $half_width}] $top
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
puts [format "Crossbar region: %d cells in %.3f to %.3f um by %.3f to %.3f um" $members \
  [expr {double($middle - $half_width) / $dbu}] [expr {double($middle + $half_width) / $dbu}] \
  [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}]]
