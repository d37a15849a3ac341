source [file join [file dirname [info script]] read_layout.tcl]

# SIGNAL PINS

# One line a pin shape: port, layer and box in database units, with the
# die's width and height first, so that a check can judge each edge.
if {![info exists ::env(PIN_TABLE)]} {
  puts "FAIL pin table: PIN_TABLE is unset"
  exit 1
}
set die [$block getDieArea]
set lines {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend lines [list [$bterm getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr shapes
    }
  }
  if {$shapes == 0} {
    puts "FAIL pin table: [$bterm getName] has no pin shape"
    exit 1
  }
}
set channel [open $::env(PIN_TABLE) w]
puts $channel "# Signal pin shapes of [file tail $layout_file], written by scripts/pin_table.tcl"
puts $channel "die [$die dx] [$die dy]"
foreach line [lsort -index 0 $lines] {
  puts $channel [join $line " "]
}
close $channel
puts "Pin table: [llength $lines] pin shapes written to $::env(PIN_TABLE)"
