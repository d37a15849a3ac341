# CLOCK PATHS

# Nets from a clock pin back to the port, leaf first. Buffers, inverters and
# clock gates are passed through; the list ends at a port's net.
proc clock_path_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
        break
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $nets
}

# Arrival spread by clock and kind of sink, written to the log and, if given,
# appended to a report file.
proc clock_arrival_stats {label {report_file ""}} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macros
      set pin_names {rclk wclk}
    } elseif {[regexp {^(SDF|DFF)H} [$master getName]]} {
      set kind registers
      set pin_names CLK
    } else {
      continue
    }
    foreach pin_name $pin_names {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::db_to_sta_pin $iterm]
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1} {
        continue
      }
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $late] || abs($late) > 1e6} {
        continue
      }
      dict lappend groups "[get_name [lindex $clocks 0]] $kind" $late
    }
  }
  set lines [list "Clock arrival at $label (latest over the corners loaded, ps)"]
  foreach key [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $key]]
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set low [lindex $values 0]
    set high [lindex $values end]
    set p5 [lindex $values [expr {int(0.05 * ($count - 1))}]]
    set p95 [lindex $values [expr {int(0.95 * ($count - 1))}]]
    lappend lines [format "  %-16s %6d  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f  (5%%-95%% %5.1f)" \
      $key $count $low $mean $high [expr {$high - $low}] [expr {$p95 - $p5}]]
  }
  foreach line $lines {
    puts $line
  }
  if {$report_file ne ""} {
    set channel [open $report_file a]
    puts $channel [join $lines \n]
    close $channel
  }
}
