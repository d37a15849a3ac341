proc fail {message} {
  puts "FAIL area split: $message"
  exit 1
}

proc given_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is unset"
  }
  if {![file exists $::env($name)]} {
    fail "no file at $::env($name), which $name names"
  }
  return $::env($name)
}

# Standard-cell area by kind in um2, macros, taps and endcaps left out
proc cell_areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set areas {cells 0.0 decap 0.0 filler 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      continue
    }
    if {[string match DECAP* [$master getName]]} {
      set kind decap
    } elseif {$type eq "CORE_SPACER" || [string match FILL* [$master getName]]} {
      set kind filler
    } else {
      set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $areas
}

# STANDARD CELLS AT PLACEMENT AND SIGN-OFF

# Only one database can be open at a time, so the optional stages are read
# and cleared before the layout itself.
set layout_file [given_file FINAL_LAYOUT]
set stage_areas {}
foreach {variable stage} {AREA_PLACED placement AREA_FINAL sign-off} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    continue
  }
  set stage_file [given_file $variable]
  if {[file extension $stage_file] ne ".odb"} {
    fail "$variable names $stage_file, and only a database (.odb) is read for cell areas"
  }
  read_db $stage_file
  set stage_block [ord::get_db_block]
  if {$stage_block eq "NULL" || [llength [$stage_block getInsts]] == 0} {
    fail "$stage_file holds no placed design"
  }
  dict set stage_areas $stage [list $stage_file [cell_areas $stage_block]]
  ord::clear
}

# LAYOUT

if {[file extension $layout_file] eq ".def"} {
  foreach variable {TECH_LEF SC_LEF ADDITIONAL_LEFS} {
    if {![info exists ::env($variable)]} {
      fail "$variable is unset, which a DEF layout needs"
    }
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $layout_file
} else {
  read_db $layout_file
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fail "$layout_file holds no placed design"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} {
  fail "$layout_file has no core area"
}
puts "Layout: $layout_file"

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc um2 {value} {
  return [expr {double($value) / $::dbu / $::dbu}]
}

# Macros west to east
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list $inst [[$inst getBBox] xMin]]
  }
}
set macros [lmap entry [lsort -integer -index 1 $macros] {lindex $entry 0}]
if {[llength $macros] == 0} {
  fail "no macros in $layout_file"
}
if {[llength $macros] % 2} {
  fail "[llength $macros] macros, which do not form pairs"
}
set rows [$block getRows]
if {[llength $rows] == 0} {
  fail "no rows in $layout_file"
}

# CORE AND MACRO ROW

set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "Core: %.3f x %.3f um, %.1f um2" [um [$core dx]] [um [$core dy]] [um2 $core_area]]

set row_x1 [$core xMax]
set row_x2 [$core xMin]
set row_y1 [$core yMax]
set row_y2 [$core yMin]
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set halo_sides {0 0 0 0}
  if {$halo ne "NULL"} {
    set halo_sides [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lassign $halo_sides west south east north
  set row_x1 [expr {min($row_x1, [$box xMin] - $west)}]
  set row_y1 [expr {min($row_y1, [$box yMin] - $south)}]
  set row_x2 [expr {max($row_x2, [$box xMax] + $east)}]
  set row_y2 [expr {max($row_y2, [$box yMax] + $north)}]
}
set row_width [expr {$row_x2 - $row_x1}]
puts [format "Macro row with halos: %.3f um wide, %.3f to %.3f um, %.3f um high from %.3f um" \
  [um $row_width] [um $row_x1] [um $row_x2] [um [expr {$row_y2 - $row_y1}]] [um $row_y1]]

# A row that reaches into the halo is cut in full, so the band under the
# macro row is the whole rows below the halo across the row's width.
set band_levels {}
foreach row $rows {
  set box [$row getBBox]
  if {[$box yMax] <= $row_y1 && [$box xMin] <= $row_x1 && [$box xMax] >= $row_x2} {
    dict set band_levels [$box yMin] [$box yMax]
  }
}
if {[dict size $band_levels] == 0} {
  fail "no row runs under the macro row"
}
set band_bottom [tcl::mathfunc::min {*}[dict keys $band_levels]]
set band_top [tcl::mathfunc::max {*}[dict values $band_levels]]
set band_area [expr {double($row_width) * ($band_top - $band_bottom)}]
set block_area [expr {double($row_width) * ([$core yMax] - $band_top)}]
puts [format "Macro row block: %.3f x %.3f um, %.1f um2 (macros, channels and halos, from the core's north edge down to the band)" \
  [um $row_width] [um [expr {[$core yMax] - $band_top}]] [um2 $block_area]]
puts [format "Band under the row: %d rows, %.3f um high, %.3f x %.3f um, %.1f um2" [dict size $band_levels] \
  [um [expr {$band_top - $band_bottom}]] [um $row_width] [um [expr {$band_top - $band_bottom}]] [um2 $band_area]]

set west_width [expr {$row_x1 - [$core xMin]}]
set east_width [expr {[$core xMax] - $row_x2}]
foreach {side width} [list west $west_width east $east_width] {
  puts [format "Logic column %s: %.3f x %.3f um, %.1f um2" $side [um $width] [um [$core dy]] \
    [um2 [expr {double($width) * [$core dy]}]]]
}
puts [format "Logic columns: %.3f um, %.1f um2" [um [expr {$west_width + $east_width}]] \
  [um2 [expr {double($west_width + $east_width) * [$core dy]}]]]

# PLACEABLE AREA

# Row area by band
set levels {}
set site_area 0.0
foreach row $rows {
  set box [$row getBBox]
  set site [$row getSite]
  set area [expr {double([$row getSiteCount]) * [$site getWidth] * [$site getHeight]}]
  set site_area [expr {$site_area + $area}]
  dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] $area]
}
set groups {}
foreach y [lsort -integer [dict keys $levels]] {
  set pieces [lsort -integer -index 0 [dict get $levels $y]]
  set widths [lmap piece $pieces {format %.3f [um [expr {[lindex $piece 1] - [lindex $piece 0]}]]}]
  set area [tcl::mathop::+ 0.0 {*}[lmap piece $pieces {lindex $piece 3}]]
  set top [lindex $pieces 0 2]
  if {$groups ne {} && [lindex $groups end 3] eq $widths && [lindex $groups end 1] == $y} {
    lassign [lindex $groups end] bottom previous_top count previous_widths group_area
    lset groups end [list $bottom $top [incr count] $widths [expr {$group_area + $area}]]
  } else {
    lappend groups [list $y $top 1 $widths $area]
  }
}
foreach group $groups {
  lassign $group bottom top count widths area
  puts [format "Rows %.3f to %.3f um: %d rows of %s um, %.1f um2" [um $bottom] [um $top] $count \
    [join $widths " + "] [um2 $area]]
}

# Hard blockages over rows
set blocked 0.0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row $rows {
    set row_box [$row getBBox]
    set dx [expr {min([$box xMax], [$row_box xMax]) - max([$box xMin], [$row_box xMin])}]
    set dy [expr {min([$box yMax], [$row_box yMax]) - max([$box yMin], [$row_box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set blocked [expr {$blocked + double($dx) * $dy}]
    }
  }
}
set placeable [expr {$site_area - $blocked}]
puts [format "Row sites: %d rows, %.1f um2" [llength $rows] [um2 $site_area]]
puts [format "Hard blockages over rows: %.1f um2" [um2 $blocked]]
puts [format "Placeable area: %.1f um2 (row sites less hard blockages over rows)" [um2 $placeable]]
set open_area [expr {$core_area - $block_area}]
puts [format "Core less the macro row block: %.1f um2, %.1f um2 more than the placeable area" \
  [um2 $open_area] [um2 [expr {$open_area - $placeable}]]]

# CELL AREA AND DENSITY

# Cells in the layout and at each stage
set layout_areas [cell_areas $block]
puts [format "Cells in the layout: %.1f um2, %.1f um2 with decap and filler" [dict get $layout_areas cells] \
  [expr {[dict get $layout_areas cells] + [dict get $layout_areas decap] + [dict get $layout_areas filler]}]]
foreach stage {placement sign-off} {
  if {![dict exists $stage_areas $stage]} {
    puts "Cells at $stage: not read, no database given"
    continue
  }
  lassign [dict get $stage_areas $stage] stage_file areas
  set cells [dict get $areas cells]
  set decap [dict get $areas decap]
  set filler [dict get $areas filler]
  puts [format "Cells at %s: %.1f um2 (%s)" $stage $cells [file tail $stage_file]]
  puts [format "Decap at %s: %.1f um2" $stage $decap]
  puts [format "Filler at %s: %.1f um2" $stage $filler]
  puts [format "Cells at %s with decap and filler: %.1f um2" $stage [expr {$cells + $decap + $filler}]]
  puts [format "Density at %s: %.1f%% of the placeable area, %.1f%% of the core less the macro row block" $stage \
    [expr {100.0 * $cells / [um2 $placeable]}] [expr {100.0 * $cells / [um2 $open_area]}]]
}

# ROUTER DERATING

# The flow sources FASTROUTE_TCL where one is given, and sets
# ROUTING_LAYER_ADJUSTMENT on the signal layers otherwise. The file is read in
# an interpreter of its own that notes the adjustments and skips every other
# command.
set levels_by_name {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    dict set levels_by_name [$layer getName] [$layer getRoutingLevel]
  }
}
proc layer_span {span} {
  if {$span eq "*"} {
    return [dict keys $::levels_by_name]
  }
  set ends [split $span -]
  foreach end $ends {
    if {![dict exists $::levels_by_name $end]} {
      fail "routing layer $end of the adjustment $span is not in the technology"
    }
  }
  set low [dict get $::levels_by_name [lindex $ends 0]]
  set high [dict get $::levels_by_name [lindex $ends end]]
  return [dict keys [dict filter $::levels_by_name script {name level} {expr {$level >= $low && $level <= $high}}]]
}

set adjustments {}
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  set adjustment_source [given_file FASTROUTE_TCL]
  set reader [interp create]
  $reader eval {
    set adjustments {}
    proc set_global_routing_layer_adjustment {args} {
      lappend ::adjustments $args
    }
    proc unknown {args} {}
  }
  if {[catch {$reader eval [list source $adjustment_source]} message]} {
    fail "$adjustment_source could not be read: $message"
  }
  foreach call [$reader eval {set adjustments}] {
    if {[llength $call] != 2 || ![string is double -strict [lindex $call 1]]} {
      fail "set_global_routing_layer_adjustment $call in $adjustment_source not understood"
    }
    foreach name [layer_span [lindex $call 0]] {
      dict set adjustments $name [lindex $call 1]
    }
  }
  interp delete $reader
  set adjustment_source "set_global_routing_layer_adjustment in $adjustment_source"
} else {
  foreach variable {ROUTING_LAYER_ADJUSTMENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      fail "FASTROUTE_TCL and $variable are unset, so the router's adjustment is unknown"
    }
  }
  foreach name [layer_span $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)] {
    dict set adjustments $name $::env(ROUTING_LAYER_ADJUSTMENT)
  }
  set adjustment_source "ROUTING_LAYER_ADJUSTMENT"
}

# A hook that sets its own adjustment would override the one read here.
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && [file exists $::env(PRE_GLOBAL_ROUTE_TCL)]} {
  set hook [open $::env(PRE_GLOBAL_ROUTE_TCL)]
  set hook_text [read $hook]
  close $hook
  if {[string match *set_global_routing_layer_adjustment* $hook_text]} {
    fail "$::env(PRE_GLOBAL_ROUTE_TCL) sets a layer adjustment of its own, which is not read here"
  }
}

set channel_layers {M3 M5 M7}
foreach name $channel_layers {
  if {![dict exists $adjustments $name]} {
    fail "no router adjustment for $name in $adjustment_source"
  }
}
puts "Router derating: [join [lmap name $channel_layers {format {%s %.0f%%} $name [expr {100.0 * [dict get $adjustments $name]}]}] {, }] ($adjustment_source)"

# TRACKS AND BLOCKED SHAPES

# A track is lost where a wire of the layer's minimum width on it would come
# closer than the minimum spacing to a supply strap, an obstruction or the
# pin edge keep-out.
set tracks {}
set reach {}
foreach name $channel_layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "no layer $name in the technology"
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL" || [llength [$grid getGridX]] == 0} {
    fail "no vertical tracks on $name"
  }
  dict set tracks $name [$grid getGridX]
  dict set reach $name [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  dict set straps $name {}
  dict set obstructions $name {}
}

# Supply straps and obstructions
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [set name [[$box getTechLayer] getName]] in $channel_layers} {
        dict lappend straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[set name [[$box getTechLayer] getName]] in $channel_layers} {
    dict lappend obstructions $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The M5 keep-out over each pin edge is made only at global route, so it is
# drawn here from the first read data pin as the flow draws it.
set keepout_reach [expr {round(0.2 * $dbu)}]
foreach inst $macros {
  set iterm [$inst findITerm {rdata_out[0]}]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no rdata_out\[0\] to find its pin edge by"
  }
  set pin_box [$iterm getBBox]
  set box [$inst getBBox]
  set edge [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  dict lappend obstructions M5 [list [expr {$edge - $keepout_reach}] [$box yMin] [expr {$edge + $keepout_reach}] [$box yMax]]
}

proc tracks_lost {xs shapes reach y1 y2} {
  set lost {}
  foreach shape $shapes {
    lassign $shape x_low y_low x_high y_high
    if {$y_high <= $y1 || $y_low >= $y2} {
      continue
    }
    foreach x $xs {
      if {$x > $x_low - $reach && $x < $x_high + $reach} {
        dict set lost $x 1
      }
    }
  }
  return $lost
}

# NETS BY CHANNEL

set pin_classes {
  rdata_out "read data"   raddr_in "read address"
  wdata_in  "write data"  waddr_in "write address"  wmask_in "write mask"
  ren_in    enables       wen_in   enables
  rclk      clocks        wclk     clocks
}
set classes {"read data" "read address" "write data" "write address" "write mask" enables clocks "tie nets" other}
set headings {rdata raddr wdata waddr wmask enable clock tie other}

puts "Channel nets: every net with a pin on either macro of the pair, once; tie nets are those driven by a tie cell"
puts [format "  %-7s %-24s %7s [join [lmap heading $headings {format %6s $heading}] { }] %6s %6s %6s" \
  channel pair width total shared alone]
set channel_rows {}
for {set pair 0} {$pair < [llength $macros] / 2} {incr pair} {
  set west [lindex $macros [expr {2 * $pair}]]
  set east [lindex $macros [expr {2 * $pair + 1}]]
  set x1 [[$west getBBox] xMax]
  set x2 [[$east getBBox] xMin]
  if {$x2 <= $x1} {
    fail "macros [$west getName] and [$east getName] leave no channel"
  }
  set y1 [expr {min([[$west getBBox] yMin], [[$east getBBox] yMin])}]
  set y2 [expr {max([[$west getBBox] yMax], [[$east getBBox] yMax])}]

  set nets {}
  set alone 0
  foreach inst [list $west $east] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      # A pin whose net reaches nothing else needs no wire.
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        incr alone
        continue
      }
      regsub {\[.*} [[$iterm getMTerm] getName] {} pin
      dict set nets $net macros $inst 1
      dict set nets $net pins [expr {[dict exists $pin_classes $pin] ? [dict get $pin_classes $pin] : "other"}] 1
    }
  }
  # Class of each net
  set counts [dict create {*}[concat {*}[lmap class $classes {list $class 0}]]]
  set shared 0
  dict for {net entry} $nets {
    set class other
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set master [[$driver getInst] getMaster]
        if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW} || [regexp {^TIE(HI|LO)} [$master getName]]} {
          set class "tie nets"
        }
      }
    }
    if {$class ne "tie nets" && [dict size [dict get $entry pins]] == 1} {
      set class [lindex [dict keys [dict get $entry pins]] 0]
    }
    dict incr counts $class
    if {[dict size [dict get $entry macros]] == 2} {
      incr shared
    }
  }
  set total [dict size $nets]
  # Table row
  set names [lmap inst [list $west $east] {
    expr {[regexp {(hist|lut)_bank[0-9]+} [$inst getName] short] ? $short : [$inst getName]}
  }]
  puts [format "  %-7d %-24s %7.3f [join [lmap class $classes {format %6d [dict get $counts $class]}] { }] %6d %6d %6d" \
    $pair [join $names " "] [um [expr {$x2 - $x1}]] $total $shared $alone]

  # Tracks of the channel
  set layer_rows {}
  foreach name $channel_layers {
    set xs {}
    foreach x [dict get $tracks $name] {
      if {$x > $x1 && $x < $x2} {
        lappend xs $x
      }
    }
    set by_straps [tracks_lost $xs [dict get $straps $name] [dict get $reach $name] $y1 $y2]
    set by_keepouts [dict remove [tracks_lost $xs [dict get $obstructions $name] [dict get $reach $name] $y1 $y2] \
      {*}[dict keys $by_straps]]
    set left [expr {[llength $xs] - [dict size $by_straps] - [dict size $by_keepouts]}]
    set derated [expr {int(floor($left * (1.0 - [dict get $adjustments $name])))}]
    lappend layer_rows [list $name [llength $xs] [dict size $by_straps] [dict size $by_keepouts] $left $derated]
  }
  lappend channel_rows [list $pair $total $layer_rows]
}

puts "Channel tracks: vertical tracks strictly inside the channel, less those near straps and keep-outs, derated by the router's adjustment (rounded down per layer)"
puts [format "  %-7s %-5s %6s %6s %8s %6s %8s %6s %7s" channel layer raw straps keepouts left derated nets margin]
foreach channel_row $channel_rows {
  lassign $channel_row pair total layer_rows
  set sums {0 0 0 0 0}
  foreach layer_row $layer_rows {
    puts [format "  %-7d %-5s %6d %6d %8d %6d %8d" $pair {*}$layer_row]
    set sums [lmap sum $sums value [lrange $layer_row 1 end] {expr {$sum + $value}}]
  }
  lassign $sums raw by_straps by_keepouts left derated
  puts [format "  %-7d %-5s %6d %6d %8d %6d %8d %6d %7d" $pair all $raw $by_straps $by_keepouts $left $derated \
    $total [expr {$derated - $total}]]
}
puts "Area split: done"
exit 0
