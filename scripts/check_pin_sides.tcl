source [file join [file dirname [info script]] read_layout.tcl]

# PIN PLAN

# Writer ports and scan outputs leave on the east edge. Pixel input, APB,
# clocks, resets and the test controls enter on the west edge, together with
# s_axis_pix_tready and the APB outputs of their interfaces.
set east_ports {m_axis_out[01]_.* scan_out\[[0-9]+\]}
set west_ports {
  clk pclk rst_n presetn
  s_axis_pix_.* apb_.*
  scan_in\[[0-9]+\] scan_en test_mode
}

proc plan_edge {name east_ports west_ports} {
  foreach pattern $east_ports {
    if {[regexp "^${pattern}\$" $name]} {
      return east
    }
  }
  foreach pattern $west_ports {
    if {[regexp "^${pattern}\$" $name]} {
      return west
    }
  }
  return ""
}

# SIGNAL PINS

set die [$block getDieArea]
set failures 0
set counts [dict create west 0 east 0]
set faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge [plan_edge $name $east_ports $west_ports]
  if {$edge eq ""} {
    lappend faults "$name has no edge in the plan"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {$boxes eq {}} {
    lappend faults "$name has no pin shape"
    continue
  }
  foreach box $boxes {
    set sides {}
    if {[$box xMin] <= [$die xMin]} {
      lappend sides west
    }
    if {[$box xMax] >= [$die xMax]} {
      lappend sides east
    }
    if {[$box yMin] <= [$die yMin]} {
      lappend sides south
    }
    if {[$box yMax] >= [$die yMax]} {
      lappend sides north
    }
    if {$sides ne [list $edge]} {
      lappend faults "$name on [expr {$sides eq {} ? {no edge} : [join $sides {, }]}], planned $edge"
    }
  }
  dict incr counts $edge
}

# SUPPLY PINS

set supply_shapes [dict create VDD 0 VSS 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set net [[$bterm getNet] getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne "M9"} {
        lappend faults "supply pin [$bterm getName] has a shape on $layer"
      }
      dict incr supply_shapes $net
    }
  }
}

# RESULT

puts "FIGURE signal_pins west [dict get $counts west], east [dict get $counts east]"
puts "FIGURE supply_pin_shapes [join [lmap {net count} $supply_shapes {list $net $count}] {, }]"
foreach line [lrange $faults 0 19] {
  puts "FAIL pins: $line"
}
if {[llength $faults] > 20} {
  puts "FAIL pins: and [expr {[llength $faults] - 20}] more"
}
dict for {net count} $supply_shapes {
  if {$count == 0} {
    puts "FAIL pins: no $net pin on M9"
    lappend faults "no $net pin"
  }
}
if {[dict get $counts west] == 0 || [dict get $counts east] == 0} {
  puts "FAIL pins: an edge holds no signal pin"
  lappend faults "empty edge"
}
if {[llength $faults]} {
  puts "Pin check: [llength $faults] faults"
  exit 1
}
puts "Pin check: passed"
