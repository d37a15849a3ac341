set stage [expr {[info exists ::env(CHECK_FLOORPLAN_STAGE)] ? $::env(CHECK_FLOORPLAN_STAGE) : "3_place"}]
set kind [expr {[info exists ::env(FLOORPLAN_KIND)] && $::env(FLOORPLAN_KIND) ne "" ? $::env(FLOORPLAN_KIND) : "strip"}]
if {$stage ni {3_place 2_floorplan 6_final} || $kind ni {strip 2to1}} {
  puts "FAIL floorplan check: stage $stage and kind $kind, expected 3_place, 2_floorplan or 6_final and strip or 2to1"
  exit 1
}

set def_file $::env(RESULTS_DIR)/$stage.odb.def
if {[info exists ::env(CHECK_FLOORPLAN_DEF)]} {
  set def_file $::env(CHECK_FLOORPLAN_DEF)
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc report_item {name passed detail} {
  upvar failures failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Driver behind buffers, inverters and optionally clock gates
proc source_of {net through_gates} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$through_gates && [string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return $driver
    }
  }
  return NULL
}

# SI pin behind buffers and inverters
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set found [scan_load [$pin getNet]]
          if {$found ne "NULL"} {
            return $found
          }
        }
      }
    }
  }
  return NULL
}

# Ports behind buffers and inverters
proc port_loads {net} {
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend ports {*}[port_loads $output]
      }
    }
  }
  return $ports
}

# OUTLINE

# A slot's die and core must match it to the dbu: the derivative's always,
# a strip's where its settings give one.
if {$kind eq "2to1" || [info exists ::env(FLOORPLAN_DIE)]} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set outline_faults {}
  foreach {name box variable} [list die $die FLOORPLAN_DIE core $core FLOORPLAN_CORE] {
    if {![info exists ::env($variable)] || [llength $::env($variable)] != 2} {
      lappend outline_faults "$variable does not give the $name's width and height"
      continue
    }
    lassign $::env($variable) width height
    if {[$box dx] != round($width * $dbu) || [$box dy] != round($height * $dbu)} {
      lappend outline_faults [format "%s %.3f x %.3f um, the slot's %.3f x %.3f um" $name \
        [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}] $width $height]
    }
  }
  report_item "outline" [expr {$outline_faults eq {}}] [expr {$outline_faults eq {} ? \
    [format "die %.3f x %.3f um and core %.3f x %.3f um, as the slot gives" {*}$::env(FLOORPLAN_DIE) \
      {*}$::env(FLOORPLAN_CORE)] : [join $outline_faults ", "]}]
}

# UTILIZATION

# Cells other than taps, plus macros, over the core, against the start that
# the variant's settings give, and placement buffers may add a little.
if {![info exists ::env(CORE_TARGET_UTILIZATION)]} {
  puts "FAIL floorplan check: CORE_TARGET_UTILIZATION is unset"
  exit 1
}
set target [lindex $::env(CORE_TARGET_UTILIZATION) 0]
set tolerance 3.0
if {[info exists ::env(FLOORPLAN_UTILIZATION_TOLERANCE)]} {
  set tolerance $::env(FLOORPLAN_UTILIZATION_TOLERANCE)
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {$stage eq "6_final"} {
  puts [format "NOT JUDGED utilization: %.1f%% with fill on a routed layout, whose tree and hold buffers the %.0f%% target of placement leaves out" \
    $utilization $target]
} else {
  report_item "utilization" [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.1f%% of a %.3f x %.3f um core, target %.0f%%" $utilization \
      [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $target]
}

set aspect [expr {double([$core dx]) / [$core dy]}]
if {$kind eq "2to1"} {
  report_item "aspect" [expr {$aspect >= 1.75 && $aspect <= 2.25}] [format "core %.2f:1 east-west, target 2:1" $aspect]
} else {
  set aspect_target [expr {[info exists ::env(FLOORPLAN_DIE)] ? [lindex $::env(CORE_TARGET_ASPECT) 0] : 4}]
  report_item "aspect" [expr {$aspect >= 3.5 && $aspect <= 4.5}] \
    [format "core %.2f:1 east-west, target %s:1" $aspect $aspect_target]
}

# Mean x of the signal pin shapes
proc signal_pin_x {inst} {
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      set rect [lindex $shape 1]
      incr sum [expr {([$rect xMin] + [$rect xMax]) / 2}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

if {$kind eq "strip"} {
  # MACRO ROW

  # The two histogram banks come first from the west, then LUT banks 0 to 7, in
  # pairs of MY then R0 and in one row flush with the north edge of the core.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list $inst [[$inst getBBox] xMin]]
    }
  }
  set macros [lmap entry [lsort -integer -index 1 $macros] {lindex $entry 0}]
  set expected {u_hist_bank0 u_hist_bank1 u_lut_bank0 u_lut_bank1 u_lut_bank2 u_lut_bank3 u_lut_bank4 u_lut_bank5 u_lut_bank6 u_lut_bank7}
  report_item "macro count" [expr {[llength $macros] == 10}] "[llength $macros] macros"

  set position 0
  foreach inst $macros {
    set faults {}
    set name [$inst getName]
    if {![string match "*[lindex $expected $position]*" $name]} {
      lappend faults "expected [lindex $expected $position] here"
    }
    set orient [expr {$position % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $orient} {
      lappend faults "orientation [$inst getOrient], expected $orient"
    }
    if {[[$inst getBBox] yMax] != [$core yMax]} {
      lappend faults "not flush with the north edge"
    }
    set pin_x [signal_pin_x $inst]
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$pin_x eq "" || ($position % 2 == 0 && $pin_x < $middle) || ($position % 2 == 1 && $pin_x > $middle)} {
      lappend faults "pins do not face the channel"
    }
    report_item "macro $name" [expr {$faults eq {}}] \
      [expr {$faults eq {} ? "position $position, [$inst getOrient]" : [join $faults ", "]}]
    incr position
  }

  set channel_range {9 12}
  if {[info exists ::env(FLOORPLAN_CHANNEL_RANGE)]} {
    set channel_range $::env(FLOORPLAN_CHANNEL_RANGE)
  }
  lassign $channel_range narrowest widest
  set narrow {}
  for {set pair 0} {$pair + 1 < [llength $macros]} {incr pair 2} {
    set west [[lindex $macros $pair] getBBox]
    set east [[lindex $macros [expr {$pair + 1}]] getBBox]
    set width [expr {double([$east xMin] - [$west xMax]) / $dbu}]
    if {$width < $narrowest || $width > $widest} {
      lappend narrow [format "pair %d %.2f um" [expr {$pair / 2}] $width]
    }
  }
  report_item "channel width" [expr {$narrow eq {} && [llength $macros] > 0}] \
    [expr {$narrow eq {} ? "every pair $narrowest to $widest um apart" : [join $narrow ", "]}]

  # KEEP-OUTS

  # Every macro keeps 2 um free to the south, the row keeps 2 um at both ends,
  # and each pin edge has a halo into the channel.
  set halo_faults {}
  set position 0
  set last [expr {[llength $macros] - 1}]
  foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend halo_faults "[$inst getName] none"
    } else {
      set wanted [list yMin [expr {round(2.0 * $dbu)}]]
      if {$position % 2 == 0} {
        lappend wanted xMax 1
      } else {
        lappend wanted xMin 1
      }
      if {$position == 0} {
        lappend wanted xMin [expr {round(2.0 * $dbu)}]
      }
      if {$position == $last} {
        lappend wanted xMax [expr {round(2.0 * $dbu)}]
      }
      foreach {side least} $wanted {
        if {[$halo $side] < $least} {
          lappend halo_faults "[$inst getName] $side [expr {double([$halo $side]) / $dbu}] um"
        }
      }
    }
    incr position
  }
  report_item "halos" [expr {$halo_faults eq {} && [llength $macros] > 0}] \
    [expr {$halo_faults eq {} ? "[llength $macros] macros with their halos" : [join [lrange $halo_faults 0 5] ", "]}]

  set hard {}
  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr soft
    } else {
      lappend hard [$blockage getBBox]
    }
  }
  set covered 0
  for {set pair 0} {$pair + 1 < [llength $macros]} {incr pair 2} {
    set west [[lindex $macros $pair] getBBox]
    set east [[lindex $macros [expr {$pair + 1}]] getBBox]
    foreach box $hard {
      if {[$box xMin] <= [$west xMax] && [$box xMax] >= [$east xMin] && [$box yMin] <= [$west yMin]} {
        incr covered
        break
      }
    }
  }
  set pairs [expr {[llength $macros] / 2}]
  report_item "channels" [expr {$covered == $pairs && $pairs > 0}] "$covered of $pairs channels under a placement blockage"
  report_item "channel mouths" [expr {$soft >= $pairs && $pairs > 0}] "$soft soft blockages"

  set rows_inside 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    for {set pair 0} {$pair + 1 < [llength $macros]} {incr pair 2} {
      set west [[lindex $macros $pair] getBBox]
      set east [[lindex $macros [expr {$pair + 1}]] getBBox]
      if {[$box xMin] < [$east xMin] && [$box xMax] > [$west xMax] && [$box yMax] > [$west yMin]} {
        incr rows_inside
      }
    }
  }
  report_item "channel rows" [expr {$rows_inside == 0}] "$rows_inside rows inside channels"
} else {
  # MACRO ROWS

  # The histogram pair and LUT pairs 0 and 1 stand west to east flush with the
  # north edge of the core, LUT pairs 2 and 3 on its south edge. Each pair's
  # pin edges face the channel between its banks, and the read pins at one end
  # of the pin edge face the band between the rows.
  # bank, row, orientation, side of its pair
  set arrangement {
    hist0 north MY   west
    hist1 north R0   east
    lut0  north MY   west
    lut1  north R0   east
    lut2  north MY   west
    lut3  north R0   east
    lut4  south R180 west
    lut5  south MX   east
    lut6  south R180 west
    lut7  south MX   east
  }
  set banks {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    if {[regexp {u_(hist|lut)_bank([0-9]+)} [$inst getName] -> bank index]} {
      dict set banks $bank$index $inst
    }
  }
  report_item "macro count" [expr {[llength $macros] == 10 && [dict size $banks] == 10}] \
    "[llength $macros] macros, [dict size $banks] of them banks by name"

  # Mean y of the read data pin shapes
  proc read_pin_y {inst} {
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {![string match rdata_out* [[$iterm getMTerm] getName]]} {
        continue
      }
      foreach shape [$iterm getGeometries] {
        set rect [lindex $shape 1]
        incr sum [expr {([$rect yMin] + [$rect yMax]) / 2}]
        incr count
      }
    }
    return [expr {$count ? $sum / $count : ""}]
  }

  # The south pairs stand 0.024 um above the core, so that their turned read
  # pins stay on the M4 tracks.
  set south_y [expr {[$core yMin] + round(0.024 * $dbu)}]
  set previous {north {} south {}}
  set position {north 0 south 0}
  foreach {bank row orient side} $arrangement {
    if {![dict exists $banks $bank]} {
      report_item "macro $bank" 0 "missing"
      continue
    }
    set inst [dict get $banks $bank]
    set box [$inst getBBox]
    set faults {}
    if {[$inst getOrient] ne $orient} {
      lappend faults "orientation [$inst getOrient], expected $orient"
    }
    if {$row eq "north" && [$box yMax] != [$core yMax]} {
      lappend faults "not flush with the north edge"
    }
    if {$row eq "south" && [$box yMin] != $south_y} {
      lappend faults [format "bottom at %.3f um, expected %.3f um" [expr {double([$box yMin]) / $dbu}] \
        [expr {double($south_y) / $dbu}]]
    }
    set neighbour [dict get $previous $row]
    if {$neighbour ne {} && [[$neighbour getBBox] xMax] > [$box xMin]} {
      lappend faults "not east of [$neighbour getName]"
    }
    dict set previous $row $inst
    set pin_x [signal_pin_x $inst]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$pin_x eq "" || ($side eq "west" && $pin_x < $middle) || ($side eq "east" && $pin_x > $middle)} {
      lappend faults "pins do not face the channel"
    }
    set read_y [read_pin_y $inst]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$read_y eq "" || ($row eq "north" && $read_y >= $middle) || ($row eq "south" && $read_y <= $middle)} {
      lappend faults "read pins do not face the band"
    }
    report_item "macro [$inst getName]" [expr {$faults eq {}}] \
      [expr {$faults eq {} ? "$row row position [dict get $position $row], $orient" : [join $faults ", "]}]
    dict incr position $row
  }

  set lut_west [$core xMax]
  set lut_east [$core xMin]
  foreach bank {lut0 lut1 lut2 lut3 lut4 lut5 lut6 lut7} {
    if {[dict exists $banks $bank]} {
      set box [[dict get $banks $bank] getBBox]
      set lut_west [expr {min($lut_west, [$box xMin])}]
      set lut_east [expr {max($lut_east, [$box xMax])}]
    }
  }
  set hist_east ""
  if {[dict exists $banks hist0] && [dict exists $banks hist1]} {
    set hist_east [expr {max([[[dict get $banks hist0] getBBox] xMax], [[[dict get $banks hist1] getBBox] xMax])}]
  }
  report_item "histogram pair" [expr {$hist_east ne "" && $hist_east <= $lut_west}] \
    [expr {$hist_east eq "" ? "missing" : [format "east end %.3f um, the LUT banks from %.3f um" \
      [expr {double($hist_east) / $dbu}] [expr {double($lut_west) / $dbu}]]}]

  # channel: x1 y1 x2 y2 row
  set pairs {hist0 hist1 north lut0 lut1 north lut2 lut3 north lut4 lut5 south lut6 lut7 south}
  set channels {}
  set narrow {}
  foreach {west_bank east_bank row} $pairs {
    if {![dict exists $banks $west_bank] || ![dict exists $banks $east_bank]} {
      lappend narrow "$west_bank and $east_bank incomplete"
      continue
    }
    set west [[dict get $banks $west_bank] getBBox]
    set east [[dict get $banks $east_bank] getBBox]
    lappend channels [list [$west xMax] [expr {min([$west yMin], [$east yMin])}] [$east xMin] \
      [expr {max([$west yMax], [$east yMax])}] $row]
    set width [expr {double([$east xMin] - [$west xMax]) / $dbu}]
    if {$width < 9.0 || $width > 12.0} {
      lappend narrow [format "%s and %s %.2f um" $west_bank $east_bank $width]
    }
  }
  report_item "channel width" [expr {$narrow eq {}}] \
    [expr {$narrow eq {} ? "every pair 9 to 12 um apart" : [join $narrow ", "]}]

  set tracks {}
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  if {$grid ne "NULL"} {
    foreach y [$grid getGridY] {
      dict set tracks $y 1
    }
  }
  set read_pins 0
  set off_track {}
  dict for {bank inst} $banks {
    foreach iterm [$inst getITerms] {
      if {![string match rdata_out* [[$iterm getMTerm] getName]]} {
        continue
      }
      foreach shape [$iterm getGeometries] {
        set rect [lindex $shape 1]
        incr read_pins
        if {![dict exists $tracks [expr {([$rect yMin] + [$rect yMax]) / 2}]]} {
          lappend off_track "$bank [[$iterm getMTerm] getName]"
        }
      }
    }
  }
  report_item "read pin tracks" [expr {$off_track eq {} && $read_pins > 0 && $tracks ne {}}] \
    [expr {$off_track eq {} ? "$read_pins read pins on M4 tracks" : "[llength $off_track] off M4 tracks: [join [lrange $off_track 0 4] {, }]"}]

  # Each bank is fixed, inside the core, on the manufacturing grid and clear
  # of every other bank.
  set manufacturing_grid [[ord::get_db_tech] getManufacturingGrid]
  set illegal {}
  dict for {bank inst} $banks {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend illegal "$bank [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend illegal "$bank outside the core"
    }
    if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} {
      lappend illegal "$bank off the manufacturing grid"
    }
    dict for {other other_inst} $banks {
      set other_box [$other_inst getBBox]
      if {$other ne $bank && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
          && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
        lappend illegal "$bank overlaps $other"
      }
    }
  }
  report_item "macro legality" [expr {$illegal eq {} && [dict size $banks] == 10}] \
    [expr {$illegal eq {} ? "[dict size $banks] banks fixed, inside the core, on the grid, none overlapping" : [join [lrange $illegal 0 4] {, }]}]

  # KEEP-OUTS

  # Every macro keeps 2 um toward the band, each row keeps 2 um at its outer
  # ends, and each pin edge has a halo into its channel.
  set row_ends {hist0 xMin lut3 xMax lut4 xMin lut7 xMax}
  set halo_faults {}
  set halo_count 0
  foreach {bank row orient side} $arrangement {
    if {![dict exists $banks $bank]} {
      continue
    }
    set inst [dict get $banks $bank]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend halo_faults "[$inst getName] none"
      continue
    }
    incr halo_count
    set wanted [list [expr {$row eq "north" ? "yMin" : "yMax"}] [expr {round(2.0 * $dbu)}]]
    lappend wanted [expr {$side eq "west" ? "xMax" : "xMin"}] 1
    if {[dict exists $row_ends $bank]} {
      lappend wanted [dict get $row_ends $bank] [expr {round(2.0 * $dbu)}]
    }
    foreach {edge least} $wanted {
      if {[$halo $edge] < $least} {
        lappend halo_faults "[$inst getName] $edge [expr {double([$halo $edge]) / $dbu}] um"
      }
    }
  }
  report_item "halos" [expr {$halo_faults eq {} && $halo_count > 0}] \
    [expr {$halo_faults eq {} ? "$halo_count macros with their halos" : [join [lrange $halo_faults 0 5] ", "]}]

  set hard {}
  set soft {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      lappend soft [$blockage getBBox]
    } else {
      lappend hard [$blockage getBBox]
    }
  }
  set covered 0
  set mouths 0
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2 row
    foreach box $hard {
      if {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
        incr covered
        break
      }
    }
    # The mouth starts at the channel's band end and reaches into the band.
    foreach box $soft {
      if {[$box xMin] > $x1 || [$box xMax] < $x2} {
        continue
      }
      if {($row eq "north" && [$box yMin] < $y1 && [$box yMax] >= $y1 && [$box yMax] <= $y2) ||
          ($row eq "south" && [$box yMax] > $y2 && [$box yMin] <= $y2 && [$box yMin] >= $y1)} {
        incr mouths
        break
      }
    }
  }
  set pair_count [expr {[llength $pairs] / 3}]
  report_item "channels" [expr {$covered == $pair_count}] "$covered of $pair_count channels under a placement blockage"
  report_item "channel mouths" [expr {$mouths == $pair_count}] \
    "$mouths of $pair_count channels with a soft blockage at the band end"

  set rows_inside 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach channel $channels {
      lassign $channel x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        incr rows_inside
      }
    }
  }
  report_item "channel rows" [expr {$rows_inside == 0}] "$rows_inside rows inside channels"

  # The band between the halos of the two rows keeps its rows over the whole
  # width of the LUT banks.
  set band_bottom [$core yMin]
  set band_top [$core yMax]
  foreach {bank row orient side} $arrangement {
    if {![dict exists $banks $bank]} {
      continue
    }
    set inst [dict get $banks $bank]
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$row eq "north"} {
      set band_top [expr {min($band_top, [$box yMin] - ($halo eq "NULL" ? 0 : [$halo yMin]))}]
    } else {
      set band_bottom [expr {max($band_bottom, [$box yMax] + ($halo eq "NULL" ? 0 : [$halo yMax]))}]
    }
  }
  set spans {}
  set row_bottom ""
  set row_height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    set row_bottom [expr {$row_bottom eq "" ? [$box yMin] : min($row_bottom, [$box yMin])}]
    set row_height [[$row getSite] getHeight]
  }
  set band_rows 0
  set full_rows 0
  if {$row_height > 0} {
    set first [expr {($band_bottom - $row_bottom + $row_height - 1) / $row_height}]
    set last [expr {($band_top - $row_bottom) / $row_height - 1}]
    for {set level $first} {$level <= $last} {incr level} {
      incr band_rows
      set y [expr {$row_bottom + $level * $row_height}]
      set reach $lut_west
      if {[dict exists $spans $y]} {
        foreach span [lsort -integer -index 0 [dict get $spans $y]] {
          lassign $span x1 x2
          if {$x1 <= $reach} {
            set reach [expr {max($reach, $x2)}]
          }
        }
      }
      if {$reach >= $lut_east} {
        incr full_rows
      }
    }
  }
  report_item "band rows" [expr {$band_rows > 0 && $full_rows == $band_rows}] \
    [format "%d of %d rows between y %.3f and %.3f um cover x %.3f to %.3f um" $full_rows $band_rows \
      [expr {double($band_bottom) / $dbu}] [expr {double($band_top) / $dbu}] \
      [expr {double($lut_west) / $dbu}] [expr {double($lut_east) / $dbu}]]
}

set keep_outs [lmap box $hard {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend keep_outs [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend intruders [$inst getName]
      break
    }
  }
}
report_item "keep-outs" [expr {$intruders eq {}}] \
  [string trim "[llength $intruders] cells in halos or placement blockages [lrange $intruders 0 4]"]

# PINS

# Writer ports and scan outputs leave on the east edge, every other port on the
# west edge, and clk sits in the middle of the west edge.
set die [$block getDieArea]
set misplaced {}
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge [expr {[regexp {^(m_axis_|scan_out)} $name] ? "east" : "west"}]
  set pin [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend misplaced "$name unplaced"
    continue
  }
  incr placed
  if {$edge eq "west" && [$pin xMin] != [$die xMin]} {
    lappend misplaced "$name off the west edge"
  }
  if {$edge eq "east" && [$pin xMax] != [$die xMax]} {
    lappend misplaced "$name off the east edge"
  }
  if {$name eq "clk" && abs(([$pin yMin] + [$pin yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2) > 2 * $dbu} {
    lappend misplaced "clk away from the middle of the west edge"
  }
}
report_item "pins" [expr {$misplaced eq {} && $placed > 0}] \
  [expr {$misplaced eq {} ? "$placed pins on their edges" : [join [lrange $misplaced 0 9] ", "]}]

# Where the variant moves an edge of a reference layout, west pins keep the
# reference's shapes exactly and east pins its layer, y and width on the new
# east edge.
if {[info exists ::env(FLOORPLAN_PIN_REFERENCE)]} {
  set reference_file $::env(FLOORPLAN_PIN_REFERENCE)
  if {![file exists $reference_file]} {
    puts "FAIL floorplan check: no pin reference at $reference_file"
    exit 1
  }
  set reference {}
  set reference_die {}
  set channel [open $reference_file]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[regexp {^die (\d+) (\d+)$} $line -> width height]} {
      set reference_die [list $width $height]
    } elseif {[regexp {^(\S+) (M\d) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name layer x1 y1 x2 y2]} {
      dict lappend reference $name [list $layer $x1 $y1 $x2 $y2]
    } else {
      puts "FAIL floorplan check: line of $reference_file not understood: $line"
      exit 1
    }
  }
  close $channel
  if {$reference_die eq {} || [dict size $reference] == 0} {
    puts "FAIL floorplan check: $reference_file gives no die or no pins"
    exit 1
  }
  set pin_faults {}
  set west_pins 0
  set east_pins 0
  set seen {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    dict set seen $name 1
    if {![dict exists $reference $name]} {
      lappend pin_faults "$name not in the reference"
      continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set wanted {}
    set east [regexp {^(m_axis_|scan_out)} $name]
    set shift [expr {[$die xMax] - [lindex $reference_die 0]}]
    foreach shape [dict get $reference $name] {
      lassign $shape layer x1 y1 x2 y2
      if {$east} {
        lappend wanted [list $layer [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2]
      } else {
        lappend wanted $shape
      }
    }
    if {[lsort $shapes] ne [lsort $wanted]} {
      lappend pin_faults "$name at [lsort $shapes], the reference gives [lsort $wanted]"
    } elseif {$east} {
      incr east_pins
    } else {
      incr west_pins
    }
  }
  foreach name [dict keys $reference] {
    if {![dict exists $seen $name]} {
      lappend pin_faults "$name of the reference missing"
    }
  }
  if {[$die dy] != [lindex $reference_die 1]} {
    lappend pin_faults [format "die %.3f um high, the reference %.3f um" [expr {double([$die dy]) / $dbu}] \
      [expr {double([lindex $reference_die 1]) / $dbu}]]
  }
  report_item "pin positions" [expr {$pin_faults eq {}}] [expr {$pin_faults eq {} ? \
    "$west_pins west pins at the positions of [file tail $reference_file], $east_pins east pins at its y on the east edge" : \
    [join [lrange $pin_faults 0 4] ", "]}]
}

# The slot takes pins on its west and east edges only.
if {$kind eq "2to1"} {
  set edge_faults {}
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr counted
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] <= [$die yMin]} {
          lappend edge_faults "$name on the south edge"
        } elseif {[$box yMax] >= [$die yMax]} {
          lappend edge_faults "$name on the north edge"
        } elseif {[$box xMin] > [$die xMin] && [$box xMax] < [$die xMax]} {
          lappend edge_faults "$name off the west and east edges"
        }
      }
    }
  }
  report_item "pin edges" [expr {$edge_faults eq {} && $counted > 0}] [expr {$edge_faults eq {} ? \
    "$counted pins on the west and east edges, none on the north or south edge" : [join [lrange $edge_faults 0 9] ", "]}]
}

# Signal pins lie on the signal layers, supply pins on M9 alone.
set signal_layers {M2 M3 M4 M5 M6 M7}
set layer_faults {}
set supply_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        incr supply_pins
        if {$layer ne "M9"} {
          lappend layer_faults "[$bterm getName] on $layer"
        }
      } elseif {$layer ni $signal_layers} {
        lappend layer_faults "[$bterm getName] on $layer"
      }
    }
  }
}
report_item "pin layers" [expr {$layer_faults eq {} && $supply_pins > 0}] \
  [expr {$layer_faults eq {} ? "signal pins on M2 to M7, $supply_pins supply pin shapes on M9" : [join [lrange $layer_faults 0 9] ", "]}]

# SCAN CHAINS

# Each chain runs from scan_in[i] over SI and QN to scan_out[i]. Only the reset
# synchronizer stages, whose D comes from a raw reset or from a first stage, may
# stay off the chains.

# The chains are stitched at placement, so a floorplan leaves their items to
# the placed design, with a line each.
proc chain_item {name passed detail} {
  upvar failures failures
  if {$::stage eq "2_floorplan"} {
    puts "$name: not judged on a floorplan, because the chains are stitched at placement; judged on the placed design"
  } else {
    report_item $name $passed $detail
  }
}

set on_chain {}
set chains 0
set chain_faults {}
set index 0
while {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set net [$scan_in getNet]
  set length 0
  set last NULL
  while {$net ne "NULL" && [set si [scan_load $net]] ne "NULL"} {
    set last [$si getInst]
    if {[dict exists $on_chain $last]} {
      lappend chain_faults "[$last getName] twice"
      break
    }
    dict set on_chain $last $index
    dict set chain_position $last $length
    incr length
    set net [[$last findITerm QN] getNet]
  }
  if {$net eq "NULL" || "scan_out\[$index\]" ni [port_loads $net] || $length == 0} {
    lappend chain_faults "chain $index does not reach scan_out\[$index\]"
  } else {
    incr chains
    dict set chain_ends $index $last
  }
  incr index
}
chain_item "chain count" [expr {$chains == 16 && $chain_faults eq {}}] \
  [expr {$chain_faults eq {} ? "$chains chains" : "$chains chains, [join [lrange $chain_faults 0 4] {, }]"}]

set clocks {}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend flops $inst
    set root [source_of [[$inst findITerm CLK] getNet] 1]
    dict set clocks $inst [expr {$root eq "NULL" ? "" : [$root getName]}]
  }
}

set reset_first {}
foreach inst $flops {
  set source [source_of [[$inst findITerm D] getNet] 0]
  if {[string match *dbBTerm $source] && [$source getName] in {rst_n presetn}} {
    dict set reset_first $inst 1
  }
}
set off_chain {}
foreach inst $flops {
  if {[dict exists $on_chain $inst] || [dict exists $reset_first $inst]} {
    continue
  }
  set source [source_of [[$inst findITerm D] getNet] 0]
  if {[string match *dbITerm $source] && [dict exists $reset_first [$source getInst]]} {
    continue
  }
  lappend off_chain [$inst getName]
}
chain_item "flops on chains" [expr {$off_chain eq {} && [dict size $on_chain] > 0}] \
  [string trim "[dict size $on_chain] on chains, [llength $off_chain] other flops off them [lrange $off_chain 0 4]"]

# A synchronizer is a pair of flops on one clock whose first stage drives only
# the second and takes its D from logic that starts on another clock. A chain
# end must be neither stage.
proc crosses_clock {inst clocks} {
  set clock [dict get $clocks $inst]
  set nets [list [[$inst findITerm D] getNet]]
  set seen {}
  for {set depth 0} {$depth < 12 && $nets ne {}} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[dict exists $clocks $driver]} {
          if {[dict get $clocks $driver] ne $clock} {
            return 1
          }
        } elseif {![[$driver getMaster] isBlock]} {
          foreach pin [$driver getITerms] {
            if {[$pin isInputSignal]} {
              lappend next [$pin getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Functional loads of QN behind buffers and inverters, scan path and ports
# left out
proc data_loads {inst clocks} {
  set loads {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $clocks $load] && [[$iterm getMTerm] getName] eq "D"} {
        lappend loads $load
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$load getMaster] getName]]} {
        lappend nets [[$load getFirstOutput] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

set bad_ends {}
dict for {index inst} [expr {[info exists chain_ends] ? $chain_ends : {}}] {
  set clock [dict get $clocks $inst]
  set loads [data_loads $inst $clocks]
  set first_stage [expr {[llength $loads] == 1 && [dict exists $clocks [lindex $loads 0]] && [dict get $clocks [lindex $loads 0]] eq $clock && [crosses_clock $inst $clocks]}]
  set second_stage 0
  set source [source_of [[$inst findITerm D] getNet] 0]
  if {[string match *dbITerm $source] && [dict exists $clocks [$source getInst]]} {
    set first [$source getInst]
    set second_stage [expr {[dict get $clocks $first] eq $clock && [data_loads $first $clocks] eq [list $inst] && [crosses_clock $first $clocks]}]
  }
  if {$first_stage || $second_stage} {
    lappend bad_ends "chain $index ends on [$inst getName]"
  }
}
chain_item "chain ends" [expr {$bad_ends eq {} && $chains > 0}] \
  [expr {$bad_ends eq {} ? "no chain ends on a synchronizer" : [join $bad_ends ", "]}]

set split {}
set synchronizers 0
dict for {inst index} $on_chain {
  set loads [data_loads $inst $clocks]
  if {[llength $loads] != 1 || ![dict exists $clocks [lindex $loads 0]]} {
    continue
  }
  set second [lindex $loads 0]
  if {[dict get $clocks $second] ne [dict get $clocks $inst] || ![crosses_clock $inst $clocks]} {
    continue
  }
  incr synchronizers
  if {![dict exists $on_chain $second] || [dict get $on_chain $second] != $index ||
      abs([dict get $chain_position $second] - [dict get $chain_position $inst]) != 1} {
    lappend split "[$inst getName] and [$second getName]"
  }
}
chain_item "synchronizers" [expr {$split eq {}}] \
  [expr {$split eq {} ? "$synchronizers synchronizers with their stages adjacent" : "stages apart: [join [lrange $split 0 4] {, }]"}]

# One chain holds the pclk flops, the others clk flops alone.
set chain_clocks {}
dict for {inst index} $on_chain {
  dict set chain_clocks $index [dict get $clocks $inst] 1
}
set mixed {}
set apb_chains 0
dict for {index clock_set} $chain_clocks {
  if {[dict size $clock_set] != 1} {
    lappend mixed "chain $index on [dict keys $clock_set]"
  } elseif {[dict keys $clock_set] eq "pclk"} {
    incr apb_chains
  }
}
chain_item "chain clocks" [expr {$mixed eq {} && $apb_chains == 1}] \
  [expr {$mixed eq {} ? "$apb_chains chain on pclk, the others on clk" : [join $mixed ", "]}]

# ROUTING LAYERS

# Signal wires run on M2 to M7, and the clock may start higher. M1 holds only
# the cell pins and rails, and M8 and M9 the power grid.
set low $::env(MIN_ROUTING_LAYER)
set high $::env(MAX_ROUTING_LAYER)
set clock_low $::env(MIN_CLK_ROUTING_LAYER)
report_item "routing layers" [expr {$low eq "M2" && $high eq "M7" && $clock_low in $signal_layers}] \
  "signals on $low to $high, clock from $clock_low, required M2 to M7"

# RESULT

if {$failures} {
  puts "Floorplan check: $failures items failed"
  exit 1
}
if {$stage eq "2_floorplan"} {
  puts "Floorplan check: all items passed, the chain items left to the placed design"
} elseif {$stage eq "6_final"} {
  puts "Floorplan check: all items passed, utilization not judged on a routed layout"
} else {
  puts "Floorplan check: all items passed"
}
