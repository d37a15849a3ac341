source [file join [file dirname [info script]] read_layout.tcl]

# AREAS

# Utilization is taken as the floorplan sized it: standard cells and macros
# over the core, without taps, fillers and decaps.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set areas [dict create cells 0.0 macros 0.0 taps 0.0 fill 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set kind taps
  } elseif {$type in {CORE_SPACER CORE_ANTENNACELL}} {
    set kind fill
  } else {
    set kind cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# RESULT

set failures 0
dict for {kind area} $areas {
  puts [format "FIGURE %s_area_um2 %.1f" $kind $area]
}
puts [format "FIGURE core_area_um2 %.1f (%.2f x %.2f um)" $core_area \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]

set target ""
if {[info exists ::env(CORE_TARGET_UTILIZATION)]} {
  set target [string trim $::env(CORE_TARGET_UTILIZATION)]
}
if {![string is double -strict $target]} {
  puts "FAIL utilization: no starting target (CORE_TARGET_UTILIZATION is '$target')"
  incr failures
}
if {$core_area <= 0.0 || [dict get $areas cells] <= 0.0} {
  puts "FAIL utilization: no core or no cells in $layout_file"
  incr failures
} else {
  set used [expr {[dict get $areas cells] + [dict get $areas macros]}]
  set utilization [expr {100.0 * $used / $core_area}]
  set with_taps [expr {100.0 * ($used + [dict get $areas taps]) / $core_area}]
  puts [format "FIGURE utilization_pct %.1f (cells and macros), %.1f with taps" $utilization $with_taps]
  if {[string is double -strict $target]} {
    puts [format "FIGURE utilization_growth_pct %+.1f against the starting target of %.0f%%" \
      [expr {$utilization - $target}] $target]
  }
}
if {$failures} {
  puts "Utilization report: $failures items failed"
  exit 1
}
puts "Utilization report: done"
