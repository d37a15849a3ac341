source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set odb_file $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_PLACE_ODB)]} {
  set odb_file $::env(CHECK_PLACE_ODB)
}
set sdc_file $::env(SDC_FILE)
if {[info exists ::env(CHECK_PLACE_SDC)]} {
  set sdc_file $::env(CHECK_PLACE_SDC)
}
read_db $odb_file
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $sdc_file
estimate_parasitics -placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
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

# LEGAL PLACEMENT

# check_placement lists the faulty cells and then stops with an error.
if {[catch {tee -quiet -variable placement_log {check_placement -verbose}} message]} {
  report_item "placement" 0 $message
  set placement_log [expr {[info exists placement_log] ? $placement_log : ""}]
} else {
  set lines [lsearch -all -inline -not -regexp [split $placement_log "\n"] {^\s*$}]
  report_item "placement" [expr {[llength $lines] == 0}] "[llength $lines] lines of faults"
}
foreach line [lrange [split [string trim $placement_log] "\n"] 0 20] {
  puts "  $line"
}

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
report_item "placed cells" [expr {$unplaced == 0}] "$unplaced cells unplaced"

# MACROS

# check_placement leaves the macros' grid and tracks alone, so they are held
# to those here one by one.
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
report_item "macro count" [expr {[llength $macros] == 10}] "[llength $macros] macros"

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "off the manufacturing grid"
  }
  set pin [[$inst findITerm {raddr_in[0]}] getBBox]
  if {[lsearch -exact -integer $m4_tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]] < 0} {
    lappend faults "pins off the M4 tracks"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  report_item "macro $name" [expr {$faults eq {}}] [expr {$faults eq {} ? "legal" : [join $faults ", "]}]
}

# SUPPLIES

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    report_item "supply $net_name" 0 "no such net"
    continue
  }
  if {[catch {check_power_grid -net $net_name} message]} {
    report_item "grid $net_name" 0 $message
  } else {
    report_item "grid $net_name" 1 "straps and rails connected"
  }
}

# Every cell supply pin must sit on a net of its kind, and every macro needs
# vias from its M4 supply bars up to the grid.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr loose
      }
    }
  }
}
report_item "supply pins" [expr {$loose == 0}] "$loose cell supply pins off their net"

# Vias whose cut lies inside a bar join it to the grid.
proc supply_vias {net} {
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M4"} {
        lappend vias [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      }
    }
  }
  return $vias
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  set vias [supply_vias $net]
  foreach inst $macros {
    set bars 0
    set joined 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} {
        continue
      }
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] ne "M4"} {
          continue
        }
        incr bars
        foreach via $vias {
          lassign $via x y
          if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
            incr joined
            break
          }
        }
      }
    }
    report_item "macro supply [$inst getName] $net_name" [expr {$bars > 0 && $joined == $bars}] \
      "$joined of $bars M4 supply bars with a via to the grid"
  }
}

# CELLS AND AREA

set core_area [expr {double([$core dx]) * [$core dy]}]
set counts [dict create standard 0 taps 0 macros 0 fill 0 slvt 0]
set areas [dict create standard 0.0 taps 0.0 macros 0.0 fill 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set kind taps
  } elseif {$type in {CORE_SPACER} || [string match DECAP* [$master getName]]} {
    set kind fill
  } else {
    set kind standard
  }
  dict incr counts $kind
  if {$kind eq "standard" && [string match *_ASAP7_75t_SL [$master getName]]} {
    dict incr counts slvt
  }
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set total [expr {[dict get $counts standard] + [dict get $counts taps] + [dict get $counts macros]}]
puts [format "FIGURE cells %d (standard %d, taps %d, macros %d)" $total \
  [dict get $counts standard] [dict get $counts taps] [dict get $counts macros]]
puts [format "FIGURE slvt_pct %.1f of the standard cells" \
  [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts standard])}]]
puts [format "FIGURE area_um2 standard %.1f, taps %.1f, macros %.1f, core %.1f" \
  [expr {[dict get $areas standard] / $dbu / $dbu}] [expr {[dict get $areas taps] / $dbu / $dbu}] \
  [expr {[dict get $areas macros] / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
puts [format "FIGURE utilization_pct %.1f (cells and macros), %.1f (with taps)" \
  [expr {100.0 * ([dict get $areas standard] + [dict get $areas macros]) / $core_area}] \
  [expr {100.0 * ([dict get $areas standard] + [dict get $areas macros] + [dict get $areas taps]) / $core_area}]]

# TIMING

# Clocks are ideal until the tree is built. Setup is read at the slow corner
# and hold at the fast one.
set period [get_property [get_clocks clk] period]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
if {$slow eq "NULL" || $slow eq "" || $fast eq "NULL" || $fast eq ""} {
  report_item "corners" 0 "the slow and fast corners are not both loaded"
} else {
  set setup_wns [expr {[sta::worst_slack_scene $slow max] * 1e12}]
  set setup_tns [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}]
  set hold_wns [expr {[sta::worst_slack_scene $fast min] * 1e12}]
  set hold_tns [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e12}]
  puts [format "FIGURE setup_slow_ps worst %.1f, total %.1f" $setup_wns $setup_tns]
  puts [format "FIGURE hold_fast_ps worst %.1f, total %.1f" $hold_wns $hold_tns]

  set loop_slack ""
  foreach pin [get_pins -quiet u_histogram.h2_count*/D] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($loop_slack eq "" || $slack < $loop_slack)} {
      set loop_slack $slack
    }
  }
  if {$loop_slack eq ""} {
    report_item "histogram loop" 0 "no timed endpoint u_histogram.h2_count*/D"
  } else {
    puts [format "FIGURE histogram_loop_ps worst %.1f" $loop_slack]
  }

  # The placed design is held to 5% of the core period. What remains is for
  # the tree's skew and the repairs after it.
  set limit [expr {-0.05 * $period}]
  report_item "setup" [expr {$setup_wns >= $limit}] \
    [format "worst %.1f ps at the slow corner, limit %.1f ps" $setup_wns $limit]
}

# RESULT

if {$failures} {
  puts "Placement check: $failures items failed"
  exit 1
}
puts "Placement check: all items passed"
