# POWER RECOVERY

# Cells whose every path keeps the setup margin are sized down a step, or
# moved from SLVT to LVT at the same size, in passes. A pass swaps every
# candidate at once, then puts back each swapped cell whose worst setup slack
# fell under the margin or whose output net went over the slew guard, until
# none is left, so the margin holds on every path through a changed cell.
# The count registers keep the loop's target because the caller has their
# setup uncertainty raised while this runs.
#
# Left alone: spare cells (spare_*), counted apart so that the report lists
# them, the clock network (any pin on a clock net, and every gate),
# registers, the kit's delay cells and the hold repair's buffers, cells
# marked dont-touch, and cells with no timed path in any mode and corner
# (the test_mode and scan_en trees, which are constant in both modes).

proc recovery_barred {master_name} {
  foreach pattern [concat $::env(DONT_USE_CELLS) $::env(HOLD_DELAY_CELLS)] {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

# Weaker masters of the same function and threshold, strongest first. The
# drive in the name orders them, since an x2 cell of some kinds takes less
# area than the x1.
proc recovery_drive {name} {
  if {![regexp {x([0-9]+)(?:p([0-9]+))?f?_ASAP7} $name -> whole fraction]} {
    return ""
  }
  return [expr {$whole + ($fraction eq "" ? 0 : double("0.$fraction"))}]
}

proc recovery_smaller {master} {
  set name [$master getName]
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} $name -> family vt]} {
    return {}
  }
  set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
  set drive [recovery_drive $name]
  if {$drive eq ""} {
    return {}
  }
  set smaller {}
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      set other_name [$other getName]
      if {![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_$vt\$" $other_name] || [recovery_barred $other_name]} {
        continue
      }
      set other_drive [recovery_drive $other_name]
      set other_lib [lindex [get_lib_cells -quiet */$other_name] 0]
      if {$other_drive >= $drive || $lib_cell eq {} || $other_lib eq {} || ![sta::equiv_cells $lib_cell $other_lib]
          || ![recovery_lighter $name $other_name]} {
        continue
      }
      lappend smaller [list $other_drive $other_name]
    }
  }
  return [lmap entry [lsort -real -decreasing -index 0 $smaller] {lindex $entry 1}]
}

# A step must not load the cell's drivers more: an XNOR2x1's inputs take
# half as much again as an XNOR2x2's, and such a swap slowed a path that
# does not pass through the cell.
proc recovery_input_caps {name} {
  set caps {}
  foreach pin [get_lib_pins -of_objects [lindex [get_lib_cells */$name] 0]] {
    if {[get_property $pin direction] eq "input"} {
      dict set caps [get_name $pin] [get_property $pin capacitance]
    }
  }
  return $caps
}

proc recovery_lighter {old new} {
  set old_caps [recovery_input_caps $old]
  dict for {pin cap} [recovery_input_caps $new] {
    if {![dict exists $old_caps $pin] || $cap > [dict get $old_caps $pin] + 0.01} {
      return 0
    }
  }
  return 1
}

# The next step for a master: SLVT to LVT at the same size, else one size down
proc recovery_step {master} {
  set name [$master getName]
  if {![info exists ::recovery_steps($name)]} {
    set ::recovery_steps($name) [recovery_next $master]
  }
  return $::recovery_steps($name)
}

proc recovery_next {master} {
  set name [$master getName]
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} lvt] && ![recovery_barred $lvt]} {
    set lvt_master [[ord::get_db] findMaster $lvt]
    if {$lvt_master ne "NULL" && [$lvt_master getWidth] == [$master getWidth] && [recovery_lighter $name $lvt]} {
      return $lvt
    }
  }
  set smaller [recovery_smaller $master]
  if {$smaller eq {}} {
    return ""
  }
  return [lindex $smaller 0]
}

proc recovery_output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# Worst setup slack through a cell, in ps, or "" where no path is timed
proc recovery_slack {inst} {
  set worst ""
  foreach pin [recovery_output_pins $inst] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slew on a cell's output nets, in ps
proc recovery_slew {inst} {
  set worst 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set slew [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# The class that keeps a cell out of the recovery, or "" for a candidate
proc recovery_excluded {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match spare_* [$inst getName]]} {
    return "spare cell"
  }
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return "macro or physical cell"
  }
  if {[$inst isDoNotTouch]} {
    return "dont-touch"
  }
  if {[$master isSequential]} {
    return "register"
  }
  if {[string match ICG* $name]} {
    return "clock network"
  }
  if {[string match HB* $name] || [string match hold* [$inst getName]]} {
    return "hold cell"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return "clock network"
    }
  }
  return ""
}

# Returns the changes as a list of {instance old new slack_before slack_after}
proc power_recovery {margin slew_guard passes} {
  set block [ord::get_db_block]
  set limits_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set original {}
  set before {}
  set left {}
  set blocked {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set swapped {}
    foreach inst [$block getInsts] {
      set excluded [recovery_excluded $inst]
      if {$excluded eq "" && [dict exists $blocked [$inst getName]]} {
        continue
      }
      set slack [expr {$excluded eq "" ? [recovery_slack $inst] : ""}]
      if {$excluded eq "" && $slack eq ""} {
        set excluded "no timed path"
      } elseif {$excluded eq "" && $slack < $margin} {
        set excluded "under the margin"
      } elseif {$excluded eq "" && [recovery_step [$inst getMaster]] eq ""} {
        set excluded "no weaker master"
      }
      if {$excluded ne ""} {
        if {$pass == 1} {
          dict incr left $excluded
        }
        continue
      }
      set step [recovery_step [$inst getMaster]]
      set name [$inst getName]
      if {![dict exists $original $name]} {
        dict set original $name [[$inst getMaster] getName]
        dict set before $name $slack
      }
      dict set swapped $name [list $inst [[$inst getMaster] getName]]
      replace_cell [get_cells $name] [lindex [get_lib_cells */$step] 0]
    }

    # Put back every swap that broke the margin or the slew guard
    set kept [dict size $swapped]
    set reverted 0
    while {1} {
      set violators {}
      dict for {name entry} $swapped {
        lassign $entry inst old
        set slack [recovery_slack $inst]
        if {($slack ne "" && $slack < $margin) || [recovery_slew $inst] > $slew_guard} {
          lappend violators $name
        }
      }
      if {$violators eq {}} {
        break
      }
      foreach name $violators {
        lassign [dict get $swapped $name] inst old
        replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
        dict unset swapped $name
        dict set blocked $name 1
        incr reverted
      }
    }
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {$limits > $limits_before} {
      dict for {name entry} $swapped {
        lassign $entry inst old
        replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
      }
      puts "Power recovery: pass $pass put back all [dict size $swapped] swaps, $limits slew and capacitance violations against $limits_before"
      break
    }
    puts "Power recovery: pass $pass swapped $kept cells, put $reverted back, kept [dict size $swapped]"
    if {[dict size $swapped] == 0} {
      break
    }
  }

  set changes {}
  dict for {name old} $original {
    set inst [$block findInst $name]
    set new [[$inst getMaster] getName]
    if {$new ne $old} {
      lappend changes [list $name $old $new [dict get $before $name] [recovery_slack $inst]]
    }
  }
  puts "Power recovery: [llength $changes] cells changed at $margin ps"
  dict for {class count} $left {
    puts [format "Power recovery: left alone, %-22s %6d" $class $count]
  }
  return $changes
}

proc power_recovery_table {changes file_name} {
  set table [open $file_name w]
  puts $table "instance\told_master\tnew_master\tslack_before_ps\tslack_after_ps"
  foreach change $changes {
    lassign $change name old new slack_before slack_after
    puts $table [format "%s\t%s\t%s\t%.1f\t%.1f" $name $old $new $slack_before $slack_after]
  }
  close $table
}
