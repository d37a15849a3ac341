# LAUNCH AND GATES

# The register whose output reaches a pin through buffers and inverters
proc hold_launch_register {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
        break
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Clock gates on a clock path up to (not including) the common net
proc hold_gates_below {nets common} {
  set gates 0
  foreach net $nets {
    if {$net eq $common} {
      break
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]]} {
        incr gates
      }
    }
  }
  return $gates
}

# MISSES BY CLASS

# Every scan input is also sorted by where its launch and capture clock paths
# part, missing or not, so that the share of misses in each kind of pair can
# be read.
proc hold_causes {label report_file} {
  set block [ord::get_db_block]
  set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]

  # Ends under the margin in any scene, with their worst slack
  set worst {}
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -path_delay min -scenes [$scene name] -slack_max $margin \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set slack [get_property $path slack]
      if {![dict exists $worst $iterm] || $slack < [dict get $worst $iterm]} {
        dict set worst $iterm $slack
      }
    }
  }

  set classes {}
  set near {}
  dict for {iterm slack} $worst {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      set class "SRAM input"
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
      set class [expr {$pin_name eq "SI" ? "scan input" : "flop $pin_name"}]
    } else {
      set class "other ($pin_name)"
    }
    if {$slack < 0} {
      dict lappend classes $class $slack
    }
    dict lappend near $class $slack
  }

  # Every scan input is sorted by where its launch and capture clock paths
  # part, missing or not, so that the share of misses in each kind of pair
  # can be read.
  set scan {}
  set checked 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    incr checked
    set slack [expr {[dict exists $worst $iterm] ? [dict get $worst $iterm] : $margin}]
    set launch [hold_launch_register $iterm]
    if {$launch eq "NULL"} {
      set pair "launch not found"
    } else {
      set capture_nets [clock_path_nets [$inst findITerm CLK]]
      set launch_nets [clock_path_nets [$launch findITerm CLK]]
      set common NULL
      set level 0
      foreach net $capture_nets {
        if {$net in $launch_nets} {
          set common $net
          break
        }
        incr level
      }
      if {$common eq "NULL"} {
        set pair "no common clock net"
      } elseif {$level == 0} {
        set pair "same leaf net"
      } else {
        set gates [expr {[hold_gates_below $capture_nets $common] + [hold_gates_below $launch_nets $common]}]
        set pair [format "common %d level%s up, %s" $level [expr {$level == 1 ? "" : "s"}] \
          [expr {$gates ? "through a clock gate" : "no gate between"}]]
      }
    }
    dict lappend scan $pair $slack
  }

  set delay_cells [expr {[info exists ::env(HOLD_DELAY_CELLS)] ? $::env(HOLD_DELAY_CELLS) : {}}]
  set padding {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $delay_cells || [string match hold* [$inst getName]]} {
      dict incr padding $name
    }
  }

  set lines [list "Hold misses at $label (all scenes, [dict size $worst] ends under the margin, $checked scan inputs, slack in ps)"]
  lappend lines "Hold padding so far: [expr {$padding eq {} ? 0 : [tcl::mathop::+ {*}[dict values $padding]]}] cells, by cell: $padding"
  set total 0
  foreach class [lsort [dict keys $classes]] {
    set slacks [dict get $classes $class]
    incr total [llength $slacks]
    lappend lines [format "  %-20s %6d misses  worst %7.1f  total %10.1f" $class [llength $slacks] \
      [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ {*}$slacks]]
  }
  lappend lines [format "  %-20s %6d misses" all $total]
  set total 0
  lappend lines "Endpoints under the repair's margin of $margin ps"
  foreach class [lsort [dict keys $near]] {
    set slacks [dict get $near $class]
    incr total [llength $slacks]
    lappend lines [format "  %-20s %6d endpoints  worst %7.1f" $class [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
  }
  lappend lines [format "  %-20s %6d endpoints" all $total]
  lappend lines "Scan inputs by the common point of launch and capture clock paths"
  foreach pair [lsort [dict keys $scan]] {
    set slacks [dict get $scan $pair]
    set misses 0
    set under 0
    foreach slack $slacks {
      if {$slack < 0} {
        incr misses
      }
      if {$slack < $margin} {
        incr under
      }
    }
    lappend lines [format "  %-40s %6d inputs  %6d misses  %6d under margin" $pair \
      [llength $slacks] $misses $under]
  }
  foreach line $lines {
    puts $line
  }
  set channel [open $report_file a]
  puts $channel [join $lines \n]
  close $channel
}
