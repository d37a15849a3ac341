source [file join [file dirname [info script]] read_layout.tcl]

set dbu [$block getDbUnitsPerMicron]
set from_def [expr {[file extension $layout_file] eq ".def"}]
set faults {}

# GROUPS

# kind, master prefix, count
set group_kinds {
  nand2 NAND2x 2
  nor2  NOR2x  2
  inv   INVx   2
  and2  AND2x  1
  or2   OR2x   1
  aoi22 AOI22x 1
  oai22 OAI22x 1
  buf   BUFx   1
  flop  SDFHx  2
  tie   TIELOx 1
}
set kinds {}
foreach {kind prefix count} $group_kinds {
  lappend kinds $kind
}

# group number: kind: instances
set groups {}
set numbers {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]+)_(?:([a-z0-9]+)_[0-9]+|(tie))$} [$inst getName] -> number kind tie]} {
    continue
  }
  set kind [expr {$tie ne "" ? $tie : $kind}]
  if {$kind ni $kinds} {
    lappend faults "[$inst getName] is of no kind that a group holds"
    continue
  }
  set number [scan $number %d]
  if {$number ni $numbers} {
    lappend numbers $number
  }
  dict update groups $number members {
    dict lappend members $kind $inst
  }
}
if {[dict size $groups] == 0} {
  puts "FAIL spare: no spare cells (spare_gNN_*) in $layout_file"
  exit 1
}

set numbers [lsort -integer $numbers]
for {set number 0} {$number <= [lindex $numbers end]} {incr number} {
  if {![dict exists $groups $number]} {
    lappend faults [format "group spare_g%02d is missing" $number]
  }
}
if {[info exists ::env(SPARE_GROUPS)] && $::env(SPARE_GROUPS) ne "" && [llength $numbers] != $::env(SPARE_GROUPS)} {
  lappend faults "[llength $numbers] groups, expected $::env(SPARE_GROUPS)"
}

# CHANGE

# A metal-only change names the spares it used, which are then held to their
# placement only, and leave the reach to the free ones.
set change_file ""
if {[info exists ::env(SPARE_CHANGE)] && $::env(SPARE_CHANGE) ne ""} {
  set change_file $::env(SPARE_CHANGE)
}
set listed {}
if {$change_file ne ""} {
  if {![file readable $change_file]} {
    puts "FAIL spare: no change file at $change_file"
    exit 1
  }
  set channel [open $change_file]
  set line_number 0
  set map_lines 0
  while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^net\s+\S+$} $line]} {
      continue
    }
    if {![regexp {^map\s+(\S+)\s+\{([^{}]*)\}\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> cell function pin net distance]} {
      lappend faults "$change_file line $line_number not understood: $line"
      continue
    }
    incr map_lines
    if {![string match spare_* $cell]} {
      continue
    }
    if {![dict exists $listed $cell] || $function ni [dict get $listed $cell]} {
      dict lappend listed $cell $function
    }
  }
  close $channel
  if {$map_lines == 0} {
    lappend faults "$change_file has no map lines"
  }
}

# Each group holds every kind in its count, of the right cell, round one tie
# net that its own tie drives.
set cell_count 0
set fixed_count 0
set untouchable_count 0
set tied_count 0
set spares {}
set used {}
set used_lines {}
set spare_count 0
dict for {number members} $groups {
  set group [format "spare_g%02d" $number]
  set box {}
  set tie_net NULL
  if {[dict exists $members tie]} {
    set tie_pin [[lindex [dict get $members tie] 0] findITerm L]
    set tie_net [expr {$tie_pin eq "NULL" ? "NULL" : [$tie_pin getNet]}]
    if {$tie_net eq "NULL"} {
      lappend faults "$group tie drives no net"
    }
  }
  set summary {}
  foreach {kind prefix count} $group_kinds {
    set insts [expr {[dict exists $members $kind] ? [dict get $members $kind] : {}}]
    lappend summary "[llength $insts] $kind"
    if {[llength $insts] == 0} {
      lappend faults "$group has no $kind"
    } elseif {[llength $insts] != $count} {
      lappend faults "$group has [llength $insts] $kind, expected $count"
    }
    foreach inst $insts {
      incr cell_count
      set name [$inst getName]
      if {$kind ne "tie"} {
        incr spare_count
        dict set spares $name 1
      }
      set master [[$inst getMaster] getName]
      if {![string match $prefix* $master]} {
        lappend faults "$name is a $master, not a $prefix cell"
      }
      if {![$inst isPlaced]} {
        lappend faults "$name is not placed"
        continue
      }
      set cell [$inst getBBox]
      if {$box eq {}} {
        set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
      } else {
        lassign $box x1 y1 x2 y2
        set box [list [expr {min($x1, [$cell xMin])}] [expr {min($y1, [$cell yMin])}] \
          [expr {max($x2, [$cell xMax])}] [expr {max($y2, [$cell yMax])}]]
      }
      if {[$inst isFixed]} {
        incr fixed_count
      } else {
        lappend faults "$name is [$inst getPlacementStatus], not fixed"
      }
      set inputs {}
      set driving 0
      if {$kind eq "flop"} {
        set inputs [list [$inst findITerm D]]
      } elseif {$kind ne "tie"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set driving 1
          }
        }
      }
      if {$kind eq "tie"} {
        set in_use 0
      } else {
        set in_use $driving
        foreach iterm $inputs {
          if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $tie_net} {
            set in_use 1
          }
        }
      }

      # A used spare leaves its tie and its dont_touch, and an unlisted one is
      # reported once rather than pin by pin.
      if {$change_file ne ""} {
        if {$kind ne "tie" && [dict exists $listed $name]} {
          dict set used $name 1
          lappend used_lines "spare used: $name (g[format %02d $number] $kind): [join [dict get $listed $name] {; }]"
          if {!$in_use} {
            lappend faults "spare $name is listed in the change but is not used in the layout"
          }
          continue
        }
        if {$in_use} {
          dict set used $name 1
          lappend faults "spare $name is used but the change does not list it"
          continue
        }
      }

      foreach iterm $inputs {
        if {$tie_net ne "NULL" && [$iterm getNet] eq $tie_net} {
          incr tied_count
        } else {
          set net [expr {[$iterm getNet] eq "NULL" ? "no net" : "net [[$iterm getNet] getName]"}]
          lappend faults "$name [[$iterm getMTerm] getName] on $net, not on the $group tie net"
        }
      }
      if {$kind ne "flop" && !$from_def} {
        if {[$inst isDoNotTouch]} {
          incr untouchable_count
        } else {
          lappend faults "$name is not dont_touch"
        }
      }
    }
  }
  if {$box ne {}} {
    lassign $box x1 y1 x2 y2
    puts [format "spare group %s at %.3f %.3f um: %s" $group [expr {($x1 + $x2) / 2.0 / $dbu}] \
      [expr {($y1 + $y2) / 2.0 / $dbu}] [join $summary ", "]]
  }
}
puts "FIGURE spare_groups [llength $numbers]"
puts "FIGURE spare_cells $cell_count"
puts "spare placement: $fixed_count cells fixed, $tied_count gate inputs and flop D pins on their group's tie net"
if {$from_def} {
  puts "spare dont_touch: not judged, because a DEF carries no dont_touch"
} else {
  puts "spare dont_touch: $untouchable_count gates and ties dont_touch"
}
if {$change_file ne ""} {
  foreach line $used_lines {
    puts $line
  }
  dict for {name functions} $listed {
    if {![dict exists $spares $name]} {
      lappend faults "the change lists $name, which is no spare gate or flop of the layout"
    }
  }
  puts "FIGURE spare_used [dict size $used]"
  puts "FIGURE spare_free [expr {$spare_count - [dict size $used]}]"
  puts "spare use: [dict size $used] of $spare_count gates and flops used, from $change_file"
}

# DISTANCE

# The largest Manhattan distance from the centre of any site of any row to the
# centre of the nearest spare cell of each kind. Along a row that distance is
# piecewise linear in x, with peaks only where two cells are equally near, so
# the row's end sites and the sites either side of each peak give its largest
# exactly, as a walk over every site would.

# Largest over the site centres a, a + step, ..., b of the distance to the
# nearest of cells, sorted by x: {distance x}
proc row_largest {a b step y cells} {
  set weighted [lmap cell $cells {list [lindex $cell 0] [expr {abs($y - [lindex $cell 1])}]}]
  # A cell that another is at least as near as at every x is dropped.
  set keep {}
  set best ""
  foreach cell $weighted {
    lassign $cell cx w
    lappend keep [expr {$best eq "" || $best + $cx > $w}]
    if {$best eq "" || $w - $cx < $best} {
      set best [expr {$w - $cx}]
    }
  }
  set best ""
  for {set index [expr {[llength $weighted] - 1}]} {$index >= 0} {incr index -1} {
    lassign [lindex $weighted $index] cx w
    if {$best ne "" && $best - $cx < $w} {
      lset keep $index 0
    }
    if {$best eq "" || $w + $cx < $best} {
      set best [expr {$w + $cx}]
    }
  }
  set near {}
  foreach cell $weighted flag $keep {
    if {$flag} {
      lappend near $cell
    }
  }
  set candidates [list $a $b]
  for {set index 1} {$index < [llength $near]} {incr index} {
    lassign [lindex $near [expr {$index - 1}]] x1 w1
    lassign [lindex $near $index] x2 w2
    set peak [expr {($x1 + $x2 + $w2 - $w1) / 2.0}]
    if {$peak > $a && $peak < $b} {
      set below [expr {$a + int(floor(($peak - $a) / $step)) * $step}]
      lappend candidates $below [expr {min($below + $step, $b)}]
    }
  }
  set largest {-1 0}
  foreach x $candidates {
    set distance ""
    foreach cell $near {
      set d [expr {abs($x - [lindex $cell 0]) + [lindex $cell 1]}]
      if {$distance eq "" || $d < $distance} {
        set distance $d
      }
    }
    if {$distance > [lindex $largest 0]} {
      set largest [list $distance $x]
    }
  }
  return $largest
}

# The limit is the 25 um that a regular grid of groups at a 25 um pitch gives
# at most (half a pitch in x and in y), plus 5 um for the groups moved off the
# macros.
set limit 30.0

# After a change the free spares are held to one group pitch (25 um) more,
# because a used spare's place falls to the same kind in the next group.
if {$change_file ne ""} {
  set limit 55.0
}

set rows [$block getRows]
set sites 0
foreach row $rows {
  incr sites [$row getSiteCount]
}
if {$sites == 0} {
  lappend faults "no rows, so no distance"
  set kinds {}
}
set worst ""
foreach kind $kinds {
  set cells {}
  dict for {number members} $groups {
    if {[dict exists $members $kind]} {
      foreach inst [dict get $members $kind] {
        if {[$inst isPlaced] && ![dict exists $used [$inst getName]]} {
          set cell [$inst getBBox]
          lappend cells [list [expr {([$cell xMin] + [$cell xMax]) / 2}] [expr {([$cell yMin] + [$cell yMax]) / 2}]]
        }
      }
    }
  }
  set cells [lsort -integer -index 0 $cells]
  if {$cells eq {}} {
    lappend faults "no placed [expr {$change_file ne "" ? "free " : ""}]$kind"
    continue
  }
  set largest {-1 0 0}
  foreach row $rows {
    set box [$row getBBox]
    set step [$row getSpacing]
    set width [[$row getSite] getWidth]
    set a [expr {[$box xMin] + $width / 2.0}]
    set b [expr {$a + ([$row getSiteCount] - 1) * $step}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lassign [row_largest $a $b $step $y $cells] distance x
    if {$distance > [lindex $largest 0]} {
      set largest [list $distance $x $y]
    }
  }
  lassign $largest distance x y
  set distance [expr {$distance / $dbu}]
  puts [format "FIGURE spare_distance_um %s %.3f, from the site at %.3f %.3f um" $kind $distance \
    [expr {$x / $dbu}] [expr {$y / $dbu}]]
  if {$worst eq "" || $distance > [lindex $worst 0]} {
    set worst [list $distance $kind]
  }
  if {$distance > $limit} {
    lappend faults [format "a site %.3f um from the nearest %s, over the %.0f um limit" $distance $kind $limit]
  }
}
if {$worst ne ""} {
  puts [format "FIGURE spare_distance_worst_um %.3f (%s), limit %.0f um, over all %d sites of %d rows%s" \
    {*}$worst $limit $sites [llength $rows] [expr {$change_file ne "" ? ", to free spares" : ""}]]
}

# RESULT

foreach line [lrange $faults 0 19] {
  puts "FAIL spare: $line"
}
if {[llength $faults] > 20} {
  puts "FAIL spare: and [expr {[llength $faults] - 20}] more"
}
if {[llength $faults]} {
  puts "Spare cell report: [llength $faults] faults"
  exit 1
}
puts "Spare cell report: done"
