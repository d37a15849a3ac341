# Driver behind buffers, inverters and optionally clock gates
proc scan_stitch_source {net through_gates} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$through_gates && [string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1 || ![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return $driver
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

proc scan_stitch_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register on another clock in the D cone
proc scan_stitch_crosses {inst clocks} {
  set clock [dict get $clocks $inst]
  set nets [list [[$inst findITerm D] getNet]]
  set seen {}
  for {set depth 0} {$depth < 12 && $nets ne {}} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[dict exists $clocks $driver]} {
          if {[dict get $clocks $driver] ne $clock} {
            return 1
          }
        } elseif {![[$driver getMaster] isBlock]} {
          foreach pin [$driver getITerms] {
            if {[$pin isInputSignal]} {
              lappend next [$pin getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Whether a pin is a scan input, or a buffer or inverter that leads only to
# scan inputs
proc scan_path_only {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
    return 1
  }
  if {![regexp {^(BUF|INV|HB)} $master]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
    return 0
  }
  foreach load [$output getITerms] {
    if {[$load isInputSignal] && ![scan_path_only $load]} {
      return 0
    }
  }
  return 1
}

# Loads on a net, leaving out the scan path. Before the chains are stitched
# no scan input is connected, and every input pin counts.
proc scan_functional_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![scan_path_only $iterm]} {
      incr loads
    }
  }
  return $loads
}

# Clock of every register, scan flops by clock, and the first stage of each
# synchronizer with its second: {clocks domains second_stage}
proc scan_registers {block} {
  set domains {}
  set clocks {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master]} {
      continue
    }
    set root [scan_stitch_source [[$inst findITerm CLK] getNet] 1]
    if {$root eq "NULL" || ![string match *dbBTerm $root]} {
      utl::error FLW 931 "Clock of [$inst getName] does not trace back to a port."
    }
    dict set clocks $inst [$root getName]
    if {[string match SDF* $master]} {
      dict lappend domains [$root getName] $inst
    }
  }
  foreach clock [dict keys $domains] {
    puts "Scan stitch: [llength [dict get $domains $clock]] scan flops on $clock"
  }

  # A synchronizer is a pair of flops on one clock whose first stage drives only
  # the second and takes its D from logic that starts on another clock.
  set second_stage {}
  dict for {clock insts} $domains {
    foreach inst $insts {
      set source [scan_stitch_source [[$inst findITerm D] getNet] 0]
      if {$source eq "NULL" || ![string match *dbITerm $source]} {
        continue
      }
      set first [$source getInst]
      if {![string match SDF* [[$first getMaster] getName]] || [dict get $clocks $first] ne $clock} {
        continue
      }
      if {[scan_functional_loads [$source getNet]] == 1 && [scan_stitch_crosses $first $clocks]} {
        dict set second_stage $first $inst
      }
    }
  }
  puts "Scan stitch: [dict size $second_stage] synchronizers kept whole"
  return [list $clocks $domains $second_stage]
}

# Flops and whole synchronizers with their places
proc scan_stitch_units {insts second_stage_name} {
  upvar $second_stage_name second_stage
  set seconds [dict values $second_stage]
  set units {}
  foreach inst $insts {
    if {$inst in $seconds} {
      continue
    }
    lassign [scan_stitch_centre $inst] x y
    if {[dict exists $second_stage $inst]} {
      lappend units [list [list $inst [dict get $second_stage $inst]] $x $y]
    } else {
      lappend units [list [list $inst] $x $y]
    }
  }
  return $units
}

# Dead buffers and ties behind a net
proc scan_stitch_sweep {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} {
      return
    }
    set next NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set next [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    set net $next
  }
}

