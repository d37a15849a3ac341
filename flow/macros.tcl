set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# FIND THE MACROS

set hist_banks {}
set lut_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_hist_bank([0-9]+)} $name -> index]} {
    dict set hist_banks $index $inst
  } elseif {[regexp {u_lut_bank([0-9]+)} $name -> index]} {
    dict set lut_banks $index $inst
  } else {
    utl::error FLW 911 "Macro $name is neither a histogram nor a LUT bank."
  }
}

set row {}
foreach index {0 1} {
  if {![dict exists $hist_banks $index]} {
    utl::error FLW 912 "Histogram bank $index is missing."
  }
  lappend row [dict get $hist_banks $index]
}
foreach index {0 1 2 3 4 5 6 7} {
  if {![dict exists $lut_banks $index]} {
    utl::error FLW 913 "LUT bank $index is missing."
  }
  lappend row [dict get $lut_banks $index]
}
if {[dict size $hist_banks] + [dict size $lut_banks] != 10} {
  utl::error FLW 914 "Expected ten SRAM macros."
}

# GEOMETRY

# Macro x stays on 0.432 um (8 sites, 9 M5 tracks) and y on 0.048 um, the M4
# pitch, which puts the macro pins on M4 tracks.
set grid_x [expr {round(0.432 * $dbu)}]
set grid_y [expr {round(0.048 * $dbu)}]
set master [[lindex $row 0] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set channel [expr {round(10.0 * $dbu)}]
if {[info exists ::env(MACRO_CHANNEL)]} {
  set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
}

set east_offset [expr {(($macro_width + $channel + $grid_x - 1) / $grid_x) * $grid_x}]
set pair_width [expr {$east_offset + (($macro_width + $grid_x - 1) / $grid_x) * $grid_x}]
set row_width [expr {5 * $pair_width}]
set core_width [expr {[$core xMax] - [$core xMin]}]

# The row sits west of the middle, because the tone curves and interpolators
# east of it hold more logic than the matrix and shapers west of it.
set row_start [expr {[$core xMin] + ($core_width - $row_width) * 2 / 5}]
if {[info exists ::env(MACRO_ROW_WEST)]} {
  set row_start [expr {[$core xMin] + round(($core_width - $row_width) * $::env(MACRO_ROW_WEST))}]
}
set row_start [expr {[$core xMin] + (($row_start - [$core xMin]) / $grid_x) * $grid_x}]
set row_y [expr {(([$core yMax] - $macro_height) / $grid_y) * $grid_y}]

# PLACE THE ROW

# Each pair is MY then R0, so both pin edges face the channel between them.
set channels {}
for {set pair 0} {$pair < 5} {incr pair} {
  set west [lindex $row [expr {2 * $pair}]]
  set east [lindex $row [expr {2 * $pair + 1}]]
  set west_x [expr {$row_start + $pair * $pair_width}]
  set east_x [expr {$west_x + $east_offset}]

  place_macro -macro_name [$west getName] -orientation MY \
    -location [list [expr {double($west_x) / $dbu}] [expr {double($row_y) / $dbu}]]
  place_macro -macro_name [$east getName] -orientation R0 \
    -location [list [expr {double($east_x) / $dbu}] [expr {double($row_y) / $dbu}]]
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM

  lappend channels [list [expr {$west_x + $macro_width}] $row_y $east_x [$core yMax]]
}

foreach inst $row {
  set box [$inst getBBox]
  puts [format "Macro %-40s %-2s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# HALOS

# Halos are 2 um on the outer edges and half the channel on the pin edges. The
# backs of neighbouring pairs touch, so they get none.
set halo [expr {round(2.0 * $dbu)}]
set half_channel [expr {$channel / 2}]
for {set position 0} {$position < 10} {incr position} {
  set inst [lindex $row $position]
  if {$position % 2 == 0} {
    set left [expr {$position == 0 ? $halo : 0}]
    set right $half_channel
  } else {
    set left $half_channel
    set right [expr {$position == 9 ? $halo : 0}]
  }
  odb::dbBox_create $inst $left $halo $right 0
}

# BLOCKAGES

# The channels carry pin escapes only. The soft blockage at each mouth keeps
# global placement from crowding the wires that turn south out of it.
set mouth_depth [expr {round(5.0 * $dbu)}]
foreach channel_box $channels {
  lassign $channel_box x1 y1 x2 y2
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  set mouth [odb::dbBlockage_create $block [expr {$x1 - $halo}] [expr {$y1 - $mouth_depth}] \
    [expr {$x2 + $halo}] $y1]
  $mouth setSoft
}

# ROWS

# Rows are cut under the whole macro row and its halo, channels included, and
# the pieces west and east of it stay.
set cut_x1 [expr {$row_start - $halo}]
set cut_x2 [expr {$row_start + 4 * $pair_width + $east_offset + $macro_width + $halo}]
set cut_y1 [expr {$row_y - $halo}]
foreach row_object [$block getRows] {
  set box [$row_object getBBox]
  if {[$box yMax] <= $cut_y1 || [$box xMax] <= $cut_x1 || [$box xMin] >= $cut_x2} {
    continue
  }
  set name [$row_object getName]
  set site [$row_object getSite]
  set orient [$row_object getOrient]
  set spacing [$row_object getSpacing]
  set west_sites [expr {max(0, ($cut_x1 - [$box xMin]) / $spacing)}]
  set east_x [expr {[$box xMin] + (($cut_x2 - [$box xMin] + $spacing - 1) / $spacing) * $spacing}]
  set east_sites [expr {max(0, ([$box xMax] - $east_x) / $spacing)}]
  odb::dbRow_destroy $row_object
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $spacing
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x [$box yMin] $orient HORIZONTAL $east_sites $spacing
  }
}

# SHARED TIES

# A tied macro pin otherwise gets a tie cell and a net of its own, which
# runs up the channel beside the signals.
if {[info exists ::env(MACRO_SHARED_TIES)] && $::env(MACRO_SHARED_TIES)} {
  source [file join [file dirname [info script]] shared_ties.tcl]
}

if {[info exists ::env(CROSSBAR_REGION)] && $::env(CROSSBAR_REGION) ne ""} {
  source [file join [file dirname [info script]] crossbar_region.tcl]
}
