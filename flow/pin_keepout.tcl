set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# SRAM PIN EDGES

# The SRAM pins are a column of small M4 squares on one edge. Where an M5
# track runs over that column, the router drops vias into the pins, and their
# M4 enclosures reach the macro's own supply bars 48 nm inside the edge. M5 is
# blocked over the pin edge, so every pin leaves on M4 into the channel first.
set layer [$tech findLayer M5]
set reach [expr {round(0.2 * $dbu)}]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set pin_box [[$inst findITerm {rdata_out[0]}] getBBox]
  set box [$inst getBBox]
  set edge [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  odb::dbObstruction_create $block $layer [expr {$edge - $reach}] [$box yMin] \
    [expr {$edge + $reach}] [$box yMax]
  incr count
}
puts "Pin keepout: M5 blocked over the pin edge of $count macros"
