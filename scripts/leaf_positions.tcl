source [file join [file dirname [info script]] read_layout.tcl]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# LEAVES BY GROUP

set expected [expr {[info exists ::env(LEAF_GROUPS)] ? $::env(LEAF_GROUPS) : "curve0 curve1 curve2 curve3 curve4 curve5"}]
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_branch_leaf_(.+)_([0-9]+)$} [$inst getName] -> group index]} {
    dict set leaves $group $index $inst
  }
}
if {[dict size $leaves] == 0} {
  puts "FAIL leaves: no leaf buffer (clk_branch_leaf_*) in $layout_file"
  exit 1
}
set failures 0
foreach group $expected {
  if {![dict exists $leaves $group]} {
    puts "FAIL leaves: group $group has no leaf buffer"
    incr failures
  }
}
dict for {group indices} $leaves {
  for {set index 0} {$index < [dict size $indices]} {incr index} {
    if {![dict exists $indices $index]} {
      puts "FAIL leaves: clk_branch_leaf_${group}_$index is missing ([dict size $indices] leaves in $group)"
      incr failures
    }
  }
}

# TIMING

# Arrival is read only with a SPEF, at one corner (slow unless CLOCK_CORNER
# names another), late and rising at the gates' clock pins.
set timed 0
if {[info exists ::env(FINAL_SPEF)] && $::env(FINAL_SPEF) ne ""} {
  set corner [expr {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne "" ? $::env(CLOCK_CORNER) : "slow"}]
  set lib_key "[string toupper $corner]_LIB_FILES"
  foreach file [list $::env(FINAL_SPEF) [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : ""}]] {
    if {![file exists $file]} {
      puts "FAIL leaves: no file '$file' (FINAL_SPEF and CLOCK_SDC must both name one)"
      exit 1
    }
  }
  if {![info exists ::env($lib_key)]} {
    puts "FAIL leaves: no Liberty list $lib_key"
    exit 1
  }
  define_corners $corner
  foreach lib $::env($lib_key) {
    read_liberty -corner $corner $lib
  }
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(FINAL_SPEF)
  set timed 1
}

proc knot_ranges {numbers} {
  set ranges {}
  set start ""
  foreach number [lsort -integer $numbers] {
    if {$start eq ""} {
      set start $number
    } elseif {$number != $last + 1} {
      lappend ranges [expr {$start == $last ? $start : "$start-$last"}]
      set start $number
    }
    set last $number
  }
  if {$start ne ""} {
    lappend ranges [expr {$start == $last ? $start : "$start-$last"}]
  }
  return [join $ranges ,]
}

# ONE LINE A LEAF

# Positions are cell origins and distances are Manhattan, as the hook
# clusters them. The centre is the mean origin of the leaf's gates, where the
# hook places the leaf.
puts "Leaf buffers in $layout_file, um[expr {$timed ? ", arrival at $corner in ps" : ", no timing (no FINAL_SPEF)"}]"
puts [format "%-26s %5s %15s %15s %7s %8s %8s %7s %7s %7s %6s  %s" leaf gates leaf_at centre offset far_leaf \
  far_mid wire arr_min arr_max spread knots]
dict for {group indices} $leaves {
  set group_far 0.0
  foreach index [lsort -integer [dict keys $indices]] {
    set leaf [dict get $indices $index]
    set name [$leaf getName]
    set input [[$leaf findITerm A] getNet]
    set net [[$leaf findITerm Y] getNet]
    if {$input eq "NULL" || [$input getName] ne "clk_branch_net_$group" || $net eq "NULL"} {
      puts "FAIL leaves: $name is not between clk_branch_net_$group and a leaf net"
      incr failures
      continue
    }
    set gates {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates $iterm
      }
    }
    if {$gates eq {}} {
      puts "FAIL leaves: $name drives no clock pin"
      incr failures
      continue
    }

    set sum_x 0.0
    set sum_y 0.0
    set knots {}
    foreach iterm $gates {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      if {[regexp {g_knot\\?\[([0-9]+)\\?\]} [[$iterm getInst] getName] -> knot]} {
        lappend knots $knot
      }
    }
    set centre_x [expr {$sum_x / [llength $gates] / $dbu}]
    set centre_y [expr {$sum_y / [llength $gates] / $dbu}]
    lassign [$leaf getLocation] leaf_x leaf_y
    set leaf_x [expr {$leaf_x / $dbu}]
    set leaf_y [expr {$leaf_y / $dbu}]
    set far_leaf 0.0
    set far_centre 0.0
    foreach iterm $gates {
      lassign [[$iterm getInst] getLocation] x y
      set x [expr {$x / $dbu}]
      set y [expr {$y / $dbu}]
      set far_leaf [expr {max($far_leaf, abs($x - $leaf_x) + abs($y - $leaf_y))}]
      set far_centre [expr {max($far_centre, abs($x - $centre_x) + abs($y - $centre_y))}]
    }
    set group_far [expr {max($group_far, $far_leaf)}]

    set wire "-"
    if {[$net getWire] ne "NULL"} {
      set wire [format %.1f [expr {[[$net getWire] getLength] / $dbu}]]
    }

    set arrival {- - -}
    if {$timed} {
      set times {}
      foreach iterm $gates {
        set value [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
        if {![string is double -strict $value] || abs($value) > 1e6} {
          puts "FAIL leaves: no arrival at [[$iterm getInst] getName]/CLK"
          incr failures
          continue
        }
        lappend times $value
      }
      if {$times ne {}} {
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set arrival [list [format %.1f $low] [format %.1f $high] [format %.1f [expr {$high - $low}]]]
      }
    }

    puts [format "%-26s %5d %15s %15s %7.1f %8.1f %8.1f %7s %7s %7s %6s  %s" $name [llength $gates] \
      [format "%.1f,%.1f" $leaf_x $leaf_y] [format "%.1f,%.1f" $centre_x $centre_y] \
      [expr {abs($leaf_x - $centre_x) + abs($leaf_y - $centre_y)}] $far_leaf $far_centre $wire {*}$arrival \
      [knot_ranges $knots]]
  }
  puts [format "FIGURE leaf_farthest_gate_um %s %.1f" $group $group_far]
}

if {$failures} {
  puts "Leaf positions: $failures items failed"
  exit 1
}
puts "Leaf positions: done"
