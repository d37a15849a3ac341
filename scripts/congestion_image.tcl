source [file join [file dirname [info script]] read_layout.tcl]

# MARKERS

# Each marker of the router's congestion report is a gcell edge over its
# adjusted capacity. They are drawn over the macros and the cells' outline.
foreach name {CONGESTION_REPORT IMAGE_SVG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL congestion image: $name is not set"
    exit 1
  }
}
if {![file exists $::env(CONGESTION_REPORT)]} {
  puts "FAIL congestion image: no report at $::env(CONGESTION_REPORT)"
  exit 1
}
set markers {}
set channel [open $::env(CONGESTION_REPORT)]
while {[gets $channel line] >= 0} {
  if {[regexp {^violation type: (Horizontal|Vertical) congestion$} $line -> direction]} {
    set marker_direction $direction
  } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend markers [list $marker_direction $x0 $y0 $x1 $y1]
  } elseif {![regexp {^\s+(srcs|comment): } $line] && [string trim $line] ne ""} {
    puts "FAIL congestion image: line not understood: $line"
    exit 1
  }
}
close $channel

# DRAWING

# One pixel a quarter micron, y upward.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale 4.0
set width [expr {[$die dx] * $scale / $dbu}]
set height [expr {[$die dy] * $scale / $dbu}]
proc box_svg {x1 y1 x2 y2 style} {
  global scale height
  return [format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" style="%s"/>} \
    [expr {$x1 * $scale}] [expr {$height - $y2 * $scale}] [expr {($x2 - $x1) * $scale}] \
    [expr {($y2 - $y1) * $scale}] $style]
}

set svg [open $::env(IMAGE_SVG) w]
puts $svg [format {<svg xmlns="http://www.w3.org/2000/svg" width="%.0f" height="%.0f">} $width $height]
puts $svg [box_svg 0 0 [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] "fill:white;stroke:black"]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set coordinates [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  if {[$master isBlock]} {
    puts $svg [box_svg {*}$coordinates "fill:#b0b0b0;stroke:black"]
  } elseif {[string match u_corner_crossbar.* [$inst getName]]} {
    puts $svg [box_svg {*}$coordinates "fill:#2060ff"]
  }
  incr cells
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set coordinates [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  puts $svg [box_svg {*}$coordinates [expr {[$blockage isSoft] ? "fill:none;stroke:#909090" : "fill:#e0e0e0;stroke:none"}]]
}
foreach marker $markers {
  lassign $marker direction x1 y1 x2 y2
  puts $svg [box_svg $x1 $y1 $x2 $y2 [expr {$direction eq "Horizontal" ? "fill:#ff0000" : "fill:#ff9900"}]]
}
puts $svg "</svg>"
close $svg
puts "Congestion image: [llength $markers] edges over [$block getName]'s $cells cells, crossbar in blue"
