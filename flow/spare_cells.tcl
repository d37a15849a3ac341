# Spare cells of the 2:1 derivative, placed and fixed on a grid of groups once
# the power grid is built and before global placement.
# Usage: POST_PDN_TCL in flow/config_2to1.mk, with SPARE_PITCH in um.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# A GROUP

# The kinds that revision 2's gate patch used, at the smallest drive that the
# flow allows (the xp sizes are barred for every stage), all LVT. The tie
# drives every gate input and both flop D pins; gate outputs stay open.
# kind, master, count
set group_kinds {
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  inv   INVx1_ASAP7_75t_L   2
  and2  AND2x2_ASAP7_75t_L  1
  or2   OR2x2_ASAP7_75t_L   1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  buf   BUFx2_ASAP7_75t_L   1
  flop  SDFHx1_ASAP7_75t_L  2
  tie   TIELOx1_ASAP7_75t_L 1
}
set members {}
set group_width 0
foreach {kind master_name count} $group_kinds {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 951 "Spare cells: no cell $master_name."
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list $kind $index $master]
    incr group_width [$master getWidth]
  }
}

# FREE ROW SPACE

# Each row's free stretches, with taps, macros, their halos and every
# placement blockage taken out.
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend taken [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } else {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The stretches left once x1 to x2 is taken
proc spare_take {free x1 x2} {
  set next {}
  foreach span $free {
    lassign $span sx1 sx2
    if {$x2 <= $sx1 || $x1 >= $sx2} {
      lappend next $span
      continue
    }
    if {$x1 > $sx1} {
      lappend next [list $sx1 $x1]
    }
    if {$x2 < $sx2} {
      lappend next [list $x2 $sx2]
    }
  }
  return $next
}

# Free stretches of a row between x1 and x2
proc spare_free {x1 x2 y1 y2 taken} {
  set free [list [list $x1 $x2]]
  foreach box $taken {
    lassign $box bx1 by1 bx2 by2
    if {$by2 > $y1 && $by1 < $y2} {
      set free [spare_take $free $bx1 $bx2]
    }
  }
  return $free
}

# row: row y1 y2 x1 site_width free-stretches
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box yMin] [$box yMax] [$box xMin] [[$row getSite] getWidth] \
    [spare_free [$box xMin] [$box xMax] [$box yMin] [$box yMax] $taken]]
}

# Nearest free stretch of the group's width to a point, by Manhattan distance
# from the group's centre, rows nearest in y first: {distance position x}
proc spare_slot {px py width rows} {
  set order {}
  set position 0
  foreach entry $rows {
    lappend order [list [expr {abs(([lindex $entry 1] + [lindex $entry 2]) / 2 - $py)}] $position]
    incr position
  }
  set best {}
  foreach item [lsort -integer -index 0 $order] {
    lassign $item dy position
    if {$best ne {} && $dy >= [lindex $best 0]} {
      break
    }
    lassign [lindex $rows $position] row y1 y2 x1 site_width free
    foreach span $free {
      lassign $span sx1 sx2
      # Sites count from the row's origin.
      set first [expr {$x1 + (($sx1 - $x1 + $site_width - 1) / $site_width) * $site_width}]
      set last [expr {$x1 + (($sx2 - $x1 - $width) / $site_width) * $site_width}]
      if {$last < $first} {
        continue
      }
      set x [expr {$x1 + (($px - $width / 2 - $x1) / $site_width) * $site_width}]
      set x [expr {min(max($x, $first), $last)}]
      set distance [expr {abs($x + $width / 2 - $px) + $dy}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $position $x]
      }
    }
  }
  return $best
}

# GRID

# Group centres on a regular grid over the core at about SPARE_PITCH. A grid
# point over a macro takes the nearest free stretch instead, unless another
# group already sits within half a pitch of it.
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set lines [expr {max(1, round(double([$core dy]) / $pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $lines}]

set clk_net [[$block findBTerm clk] getNet]
set scan_enable [$block findNet scan_en]
set scan_tie [$block findNet scan_chain_tie]
if {$clk_net eq "NULL" || $scan_enable eq "NULL" || $scan_tie eq "NULL"} {
  utl::error FLW 952 "Spare cells: clk, scan_en or the scan chain tie is missing."
}

set centres {}
set dropped 0
set group 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set px [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set py [expr {round([$core yMin] + ($line + 0.5) * $step_y)}]
    set slot [spare_slot $px $py $group_width $rows]
    if {$slot eq {}} {
      utl::error FLW 953 "Spare cells: no free stretch for a group."
    }
    lassign $slot distance position x
    set row [lindex $rows $position 0]
    set row_box [$row getBBox]
    set cx [expr {$x + $group_width / 2}]
    set cy [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    set near 0
    foreach centre $centres {
      if {abs([lindex $centre 0] - $cx) + abs([lindex $centre 1] - $cy) < $pitch / 2} {
        set near 1
      }
    }
    if {$near} {
      incr dropped
      continue
    }
    lappend centres [list $cx $cy]
    lset rows $position 5 [spare_take [lindex $rows $position 5] $x [expr {$x + $group_width}]]

    # PLACE AND CONNECT

    set prefix [format "spare_g%02d" $group]
    set low [odb::dbNet_create $block ${prefix}_low]
    set inputs {}
    set tie NULL
    foreach member $members {
      lassign $member kind index master
      set name [expr {$kind eq "tie" ? "${prefix}_tie" : "${prefix}_${kind}_$index"}]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      set x [expr {$x + [$master getWidth]}]
      if {$kind eq "tie"} {
        [$inst findITerm L] connect $low
        set tie $inst
      } elseif {$kind eq "flop"} {
        [$inst findITerm D] connect $low
        [$inst findITerm CLK] connect $clk_net
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $scan_tie
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
      }
      # Gates and ties are fixed and untouchable for every repair; flops are
      # fixed but left to the tree builder and the scan stitch.
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
    $low setDoNotTouch 1
    incr group
  }
}
global_connect

set cells [expr {$group * [llength $members]}]
puts [format "Spare cells: %d groups of %d cells (%d cells) on a %d x %d grid of %.1f x %.1f um, %d grid points shared" \
  $group [llength $members] $cells $columns $lines [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $dropped]
