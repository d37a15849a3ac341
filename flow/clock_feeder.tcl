set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set core_net [[$block findBTerm clk] getNet]

# MACRO CLOCK PINS

# The SRAMs would get a tree of their own, clocked well ahead of the
# registers. Their clock pins come off now and go onto a leaf of the register
# tree once it is built.
set ::clock_macro_pins {}
foreach iterm [$core_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::clock_macro_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}
foreach entry $::clock_macro_pins {
  lassign $entry inst_name pin_name
  [[$block findInst $inst_name] findITerm $pin_name] disconnect
}
puts "Clock feeder: [llength $::clock_macro_pins] macro clock pins taken off clk"

# Where a macro's clock pin is behind a gate of its own, the gate comes off
# clk instead, and is placed and fed after the tree in the same way. Such a
# gate must drive the macro pin alone.
set ::clock_macro_gates {}
foreach iterm [$core_net getITerms] {
  set gate [$iterm getInst]
  if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^ICG} [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set macro_loads [lmap load [$gated_net getITerms] {
    if {![[[$load getInst] getMaster] isBlock]} continue
    set load
  }]
  if {$macro_loads eq {}} {
    continue
  }
  if {[llength [$gated_net getITerms]] != 2} {
    utl::error FLW 942 "Clock gate [$gate getName] drives a macro clock pin and other loads."
  }
  set load [lindex $macro_loads 0]
  lappend ::clock_macro_gates [list [$gate getName] [[$load getInst] getName] [[$load getMTerm] getName]]
}
if {$::clock_macro_gates ne {}} {
  foreach entry $::clock_macro_gates {
    [[$block findInst [lindex $entry 0]] findITerm CLK] disconnect
  }
  puts "Clock feeder: [llength $::clock_macro_gates] macro clock gates taken off clk"
}

# FEEDER

# clk enters at the middle of the west edge. A chain of buffers with no
# taps carries it to where the tree starts, so that registers at both ends
# see the same insertion delay. With one macro row, on the north edge, that
# is the middle of the strip, and the feeder runs 4 um under the row. With
# macros on both the north and the south edge, it is the middle of the band
# between the two rows, at mid-height, and the feeder ends under the south
# row's middle.
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set macro_bottom [$core yMax]
set north_bottom [$core yMax]
set south_top [$core yMin]
set south_x1 [$core xMax]
set south_x2 [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_bottom [expr {min($macro_bottom, [$box yMin])}]
    if {([$box yMin] + [$box yMax]) / 2 > $core_middle} {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    } else {
      set south_top [expr {max($south_top, [$box yMax])}]
      set south_x1 [expr {min($south_x1, [$box xMin])}]
      set south_x2 [expr {max($south_x2, [$box xMax])}]
    }
  }
}
set feeder_start [expr {[$core xMin] + round(2.0 * $dbu)}]
if {$south_top > [$core yMin]} {
  set feeder_y [expr {($south_top + $north_bottom) / 2}]
  set feeder_end [expr {($south_x1 + $south_x2) / 2}]
} else {
  set feeder_y [expr {$macro_bottom - round(4.0 * $dbu)}]
  set feeder_end [expr {([$core xMin] + [$core xMax]) / 2}]
}
set spacing [expr {round(40.0 * $dbu)}]
set stages [expr {max(2, int(ceil(double($feeder_end - $feeder_start) / $spacing)) + 1)}]
set feeder_master [$db findMaster BUFx12f_ASAP7_75t_L]

set loads [lmap iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]

set input $core_net
set feeder {}
# Nets get names of their own, because a Verilog module holds instances and
# nets in one name space and the written netlist would not read back.
for {set stage 0} {$stage < $stages} {incr stage} {
  set buffer [odb::dbInst_create $block $feeder_master clk_feeder_$stage]
  set output [odb::dbNet_create $block clk_feeder_net_$stage]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set x [expr {$feeder_start + ($feeder_end - $feeder_start) * $stage / ($stages - 1)}]
  $buffer setLocation $x $feeder_y
  $buffer setPlacementStatus PLACED
  lappend feeder $buffer $output
  set input $output
}
set ::clock_root_net [$input getName]

# Repairs leave the feeder as it is. The tree builder starts at the clk port,
# keeps the feeder and builds from its last net, through the clock gates,
# whose branches it balances against the rest. Naming the gates' outputs as
# roots instead gave every branch a tree of its own and 360 ps of skew.
foreach {buffer output} $feeder {
  $buffer setDoNotTouch 1
  if {$output ne $input} {
    $output setDoNotTouch 1
  }
}

foreach iterm $loads {
  $iterm disconnect
  $iterm connect $input
}
global_connect
puts [format "Clock feeder: %d buffers from x %.1f to %.1f um at y %.1f um, %d loads on %s" \
  $stages [expr {double($feeder_start) / $dbu}] [expr {double($feeder_end) / $dbu}] \
  [expr {double($feeder_y) / $dbu}] [llength $loads] $::clock_root_net]

# The register file's copy groups get a branch each where the settings ask.
if {[info exists ::env(REGISTER_FILE_BRANCH_CELL)] && $::env(REGISTER_FILE_BRANCH_CELL) ne ""} {
  source [file join [file dirname [info script]] register_file_branches.tcl]
}
