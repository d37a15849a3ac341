source [file join [file dirname [info script]] read_layout.tcl]

# MARKERS

# Each marker of the router's congestion report is a gcell edge over its
# adjusted capacity, with the nets that use it.
if {![info exists ::env(CONGESTION_REPORT)] || ![file exists $::env(CONGESTION_REPORT)]} {
  puts "FAIL congestion: no report at [expr {[info exists ::env(CONGESTION_REPORT)] ? $::env(CONGESTION_REPORT) : {CONGESTION_REPORT (unset)}}]"
  exit 1
}
set channel [open $::env(CONGESTION_REPORT)]
set markers {}
set marker {}
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[regexp {^violation type: (Horizontal|Vertical) congestion$} $line -> direction]} {
    set marker [dict create direction $direction]
  } elseif {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
    dict set marker nets [lmap source $sources {regsub {^net:} $source {}}]
  } elseif {[regexp {^\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$} $line -> capacity usage over]} {
    dict set marker over $over
  } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    dict set marker box [list $x0 $y0 $x1 $y1]
    foreach key {nets over} {
      if {![dict exists $marker $key]} {
        puts "FAIL congestion: marker ending at line $line_number has no $key"
        exit 1
      }
    }
    lappend markers $marker
  } elseif {[string trim $line] ne ""} {
    puts "FAIL congestion: line $line_number not understood: $line"
    exit 1
  }
}
close $channel

# REGIONS

# An edge counts as over the macros when its centre lies over one, and as
# beside them within 6 um of one.
set dbu [$block getDbUnitsPerMicron]
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
}
proc region_of {box} {
  set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
  set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
  set region "logic area"
  foreach macro $::macro_boxes {
    lassign $macro x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return "over the macros"
    }
    if {$x >= $x1 - 6 && $x <= $x2 + 6 && $y >= $y1 - 6 && $y <= $y2 + 6} {
      set region "beside the macros"
    }
  }
  return $region
}

# NET CLASSES

proc net_class {net} {
  set name [$net getName]
  if {[$net getSigType] eq "CLOCK" || [string match clknet* $name] || [string match clk_* $name]} {
    return "clock tree"
  }
  if {[string match scan_* $name]} {
    return "scan ports and scan_en tree"
  }
  set macro_pin ""
  set si_pins 0
  set named ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      regexp {(hist|lut)_bank} [$inst getName] -> bank
      regsub {_?\[.*} $pin {} pin
      set macro_pin "$bank SRAM $pin"
    }
    if {$pin eq "SI"} {
      incr si_pins
    }
    if {$named eq "" && [regexp {^([^.]+)\.} [$inst getName] -> module]} {
      regsub -all {\\?\[[0-9]+\\?\]} $module {[]} named
    }
  }
  if {$macro_pin ne ""} {
    return $macro_pin
  }
  if {[llength [$net getBTerms]] > 0} {
    return "signal ports"
  }
  if {$si_pins > 0} {
    return "scan chain"
  }
  return "logic of [expr {$named eq {} ? {unnamed cells} : $named}]"
}

set by_class {}
set by_region {}
set nets_seen {}
foreach marker $markers {
  set region [region_of [dict get $marker box]]
  dict incr by_region "$region, [dict get $marker direction]"
  foreach name [dict get $marker nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "FAIL congestion: net $name of the report is not in the layout"
      exit 1
    }
    set class [net_class $net]
    dict incr by_class "$region|$class"
    dict set nets_seen $region $class $name 1
  }
}

# RESULT

puts "Congestion: [llength $markers] gcell edges over the adjusted capacity in [file tail $::env(CONGESTION_REPORT)]"
puts "[llength $::macro_boxes] macros"
foreach key [lsort [dict keys $by_region]] {
  puts [format "  %-40s %5d edges" $key [dict get $by_region $key]]
}
puts "Nets on those edges by region and class (edge crossings, distinct nets)"
foreach key [lsort [dict keys $by_class]] {
  lassign [split $key |] region class
  set crossings [dict get $by_class $key]
  if {$crossings < 5} {
    continue
  }
  puts [format "  %-24s %-44s %6d %6d" $region $class $crossings [dict size [dict get $nets_seen $region $class]]]
}
puts "Congestion: done"
