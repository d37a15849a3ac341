source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl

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

# CONSTRAINTS

# The SDC is read again on the placed design. A pattern that matches nothing is
# only a warning to the timer, so every such warning counts as a fault here.
set sdc_file $::env(SDC_FILE)
if {[catch {tee -quiet -variable sdc_log [list read_sdc $sdc_file]} message]} {
  report_item "sdc read" 0 $message
} else {
  set unmatched [regexp -all -line {not found|does nothing} $sdc_log]
  report_item "sdc objects" [expr {$unmatched == 0}] "$unmatched unmatched objects in [file tail $sdc_file]"
  if {$unmatched} {
    puts $sdc_log
  }
}

estimate_parasitics -placement
if {[catch {tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints}} message]} {
  report_item "endpoints" 0 $message
} else {
  set count 0
  regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $setup_log -> count
  report_item "endpoints" [expr {$count == 0}] "$count unconstrained endpoints"
  if {$count} {
    puts [join [lrange [split $setup_log "\n"] 0 40] "\n"]
  }
}

# MACROS

# check_placement judges every cell, and the cells are not legal until detailed
# placement, so the macros are held to the same rules here one by one.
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
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    report_item "grid $net_name" 0 $message
  } else {
    report_item "grid $net_name" 1 "straps and rails connected"
  }
}

# Cells are not on their rows yet, so for them only the global connection is
# checked. The macros must have vias from their M4 supply bars to the grid.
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

foreach inst $macros {
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M4"} {
          continue
        }
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          incr vias
        }
      }
    }
    report_item "macro supply [$inst getName] $net_name" [expr {$vias > 0}] "$vias vias from M4 to the grid"
  }
}

# RESULT

if {$failures} {
  puts "Placement check: $failures items failed"
  exit 1
}
puts "Placement check: all items passed"
