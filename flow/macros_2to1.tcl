# Macro placement of the 2:1 derivative: the LUT banks in four mirrored pairs
# round a middle band, two pairs flush with the north edge of the core and two
# on its south edge, and the histogram pair at the north edge west of them.
# Usage: MACRO_PLACEMENT_TCL in flow/config_2to1.mk.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# FIND THE MACROS

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_(hist|lut)_bank([0-9]+)} $name -> kind index]} {
    dict set banks $kind$index $inst
  } else {
    utl::error FLW 915 "Macro $name is neither a histogram nor a LUT bank."
  }
}
foreach key {hist0 hist1 lut0 lut1 lut2 lut3 lut4 lut5 lut6 lut7} {
  if {![dict exists $banks $key]} {
    utl::error FLW 916 "Bank $key is missing."
  }
}
if {[dict size $banks] != 10} {
  utl::error FLW 917 "Expected ten SRAM macros."
}

# GEOMETRY

# Macro x stays on 0.432 um (8 sites, 9 M5 tracks) and y on 0.048 um, the M4
# pitch. The read pins lie at the bottom of an unturned macro's pin edge, so a
# turned macro's pins sit 0.024 um off the M4 tracks of an origin on the
# 0.048 um grid: the south pairs stand 0.024 um above the core's bottom edge.
set grid_x [expr {round(0.432 * $dbu)}]
set grid_y [expr {round(0.048 * $dbu)}]
set master [[dict get $banks lut0] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set channel [expr {round(10.0 * $dbu)}]
set halo [expr {round(2.0 * $dbu)}]

set east_offset [expr {(($macro_width + $channel + $grid_x - 1) / $grid_x) * $grid_x}]
set pair_width [expr {$east_offset + (($macro_width + $grid_x - 1) / $grid_x) * $grid_x}]
set cluster_width [expr {2 * $pair_width}]
set core_width [expr {[$core xMax] - [$core xMin]}]

# The cluster sits west of the middle, because the tone curves, interpolators
# and register file east of it hold more logic than the matrix, shapers and
# histogram west of it. MACRO_CLUSTER_WEST is the share of the free width
# left west of the cluster.
set cluster_x [expr {[$core xMin] + round(($core_width - $cluster_width) * $::env(MACRO_CLUSTER_WEST))}]
set cluster_x [expr {[$core xMin] + (($cluster_x - [$core xMin]) / $grid_x) * $grid_x}]
set hist_x [expr {$cluster_x - $pair_width}]
set north_y [expr {(([$core yMax] - $macro_height) / $grid_y) * $grid_y}]
set south_y [expr {[$core yMin] + round(0.024 * $dbu)}]
if {$hist_x - $halo < [$core xMin]} {
  utl::error FLW 918 "The histogram pair does not fit west of the cluster."
}

# PLACE THE PAIRS

# Each pair's pin edges face the channel between its two macros. North pairs
# are MY then R0, as in release 1.0; south pairs are turned over, R180 then MX,
# so that their read pins face the band too.
# pair: west bank, east bank, x, side
set pairs [list \
  [list hist0 hist1 $hist_x north] \
  [list lut0 lut1 $cluster_x north] \
  [list lut2 lut3 [expr {$cluster_x + $pair_width}] north] \
  [list lut4 lut5 $cluster_x south] \
  [list lut6 lut7 [expr {$cluster_x + $pair_width}] south]]

set channels {}
foreach pair $pairs {
  lassign $pair west_key east_key west_x side
  set west [dict get $banks $west_key]
  set east [dict get $banks $east_key]
  set east_x [expr {$west_x + $east_offset}]
  if {$side eq "north"} {
    set y $north_y
    set orients {MY R0}
  } else {
    set y $south_y
    set orients {R180 MX}
  }
  foreach inst [list $west $east] x [list $west_x $east_x] orient $orients {
    place_macro -macro_name [$inst getName] -orientation $orient \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    $inst setPlacementStatus FIRM
  }
  lappend channels [list [expr {$west_x + $macro_width}] $y $east_x [expr {$y + $macro_height}] $side]
}

foreach key {hist0 hist1 lut0 lut1 lut2 lut3 lut4 lut5 lut6 lut7} {
  set inst [dict get $banks $key]
  set box [$inst getBBox]
  puts [format "Macro %-40s %-4s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# HALOS

# 2 um toward the band and at the ends of each macro row, half the channel on
# the pin edges; none on the core edge or between the backs of neighbours.
set half_channel [expr {$channel / 2}]
set north_west [dict get $banks hist0]
set north_east [dict get $banks lut3]
set south_west [dict get $banks lut4]
set south_east [dict get $banks lut7]
foreach pair $pairs {
  lassign $pair west_key east_key west_x side
  foreach key [list $west_key $east_key] role {west east} {
    set inst [dict get $banks $key]
    if {$role eq "west"} {
      set left [expr {$inst in [list $north_west $south_west] ? $halo : 0}]
      set right $half_channel
    } else {
      set left $half_channel
      set right [expr {$inst in [list $north_east $south_east] ? $halo : 0}]
    }
    if {$side eq "north"} {
      odb::dbBox_create $inst $left $halo $right 0
    } else {
      odb::dbBox_create $inst $left 0 $right $halo
    }
  }
}

# BLOCKAGES

# The channels carry pin escapes only. The soft blockage at each mouth, on the
# band side, keeps global placement from crowding the wires that turn out of it.
set mouth_depth [expr {round(5.0 * $dbu)}]
foreach channel_box $channels {
  lassign $channel_box x1 y1 x2 y2 side
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  if {$side eq "north"} {
    set mouth [odb::dbBlockage_create $block [expr {$x1 - $halo}] [expr {$y1 - $mouth_depth}] \
      [expr {$x2 + $halo}] $y1]
  } else {
    set mouth [odb::dbBlockage_create $block [expr {$x1 - $halo}] $y2 \
      [expr {$x2 + $halo}] [expr {$y2 + $mouth_depth}]]
  }
  $mouth setSoft
}

# ROWS

# Rows are cut only over each macro row and its halos, channels included; the
# band keeps its rows. zone: x1 x2 y1 y2
set north_zone [list [expr {$hist_x - $halo}] [expr {[[$north_east getBBox] xMax] + $halo}] \
  [expr {$north_y - $halo}] [$core yMax]]
set south_zone [list [expr {$cluster_x - $halo}] [expr {[[$south_east getBBox] xMax] + $halo}] \
  [$core yMin] [expr {$south_y + $macro_height + $halo}]]

foreach row_object [$block getRows] {
  set box [$row_object getBBox]
  set cut {}
  foreach zone [list $north_zone $south_zone] {
    lassign $zone x1 x2 y1 y2
    if {[$box yMax] > $y1 && [$box yMin] < $y2 && [$box xMax] > $x1 && [$box xMin] < $x2} {
      set cut [list $x1 $x2]
    }
  }
  if {$cut eq {}} {
    continue
  }
  lassign $cut cut_x1 cut_x2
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
puts [format "Macros: band from %.3f to %.3f um between the halos, cluster from x %.3f to %.3f um" \
  [expr {double($south_y + $macro_height + $halo) / $dbu}] [expr {double($north_y - $halo) / $dbu}] \
  [expr {double($cluster_x) / $dbu}] [expr {double($cluster_x + $cluster_width) / $dbu}]]
