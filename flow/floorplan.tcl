set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST AREA

# Flops are counted at the size of their scan twin, because every flop but the
# four reset synchronizer stages is swapped right after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] -> edge suffix]} {
    set twin [$db findMaster SDF$edge$suffix]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# GRID

# Width snaps to 0.432 um (8 sites, 9 M5 tracks) and height to 2.16 um (8 rows,
# 45 M4 tracks), so the macro row flush with the top edge lands on the M4 grid.
set step_x 0.432
set step_y 2.16
set margin 2.16

# OUTLINE

set utilization [expr {$::env(CORE_TARGET_UTILIZATION) / 100.0}]
set aspect $::env(CORE_TARGET_ASPECT)

if {[info exists ::env(DIE_AREA)] && [info exists ::env(CORE_AREA)]} {
  lassign $::env(CORE_AREA) core_lx core_ly core_ux core_uy
  set core_width [expr {$core_ux - $core_lx}]
  set core_height [expr {$core_uy - $core_ly}]
  puts "Floorplan: outline frozen in the flow settings"
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_height [expr {max(1, round(sqrt($core_area / $aspect) / $step_y)) * $step_y}]
  set core_width [expr {ceil($core_area / $core_height / $step_x) * $step_x}]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
}

set achieved [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: cells %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]
puts [format "Floorplan: core %.3f um wide and %.3f um high, utilization %.2f%%" \
  $core_width $core_height $achieved]
puts "Floorplan: DIE_AREA = $::env(DIE_AREA)"
puts "Floorplan: CORE_AREA = $::env(CORE_AREA)"
