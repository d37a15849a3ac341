set block [ord::get_db_block]
set chain_count 16
set apb_clock pclk
set core_clock clk

lassign [scan_registers $block] clocks domains second_stage
if {[lsort [dict keys $domains]] ne [lsort [list $apb_clock $core_clock]]} {
  utl::error FLW 971 "Scan flops are clocked by [dict keys $domains], expected $core_clock and $apb_clock."
}
set first_stage {}
dict for {first second} $second_stage {
  dict set first_stage $second $first
}

# CHAIN ORDER

# The first stitch ran before the tree, so neighbours on a chain often sat
# under different leaves and gates, and their hold check carried the skew
# between branches. The flops are now taken in the order of a walk down each
# tree, so that neighbours share a leaf wherever they can.

# Loads of a clock net that carry the clock on: buffers, inverters and gates
proc restitch_clock_output {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
    return [[$inst findITerm GCLK] getNet]
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return [[$inst findITerm Y] getNet]
  }
  return NULL
}

# Scan flops below a clock net in walking order. At each net the flops on it
# come first, nearest neighbour from where the walk stands, then the branches
# below it, each taken whole, nearest centre first. Returns the flops and the
# place where the walk ends.
proc restitch_walk {net domain_flops x y} {
  set sinks {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [dict exists $domain_flops $inst]} {
      lappend sinks [list $inst {*}[scan_stitch_centre $inst]]
      continue
    }
    set output [restitch_clock_output $iterm]
    if {$output ne "NULL"} {
      lappend branches $output
    }
  }

  set order {}
  while {$sinks ne {}} {
    set best 0
    set best_distance -1
    set index 0
    foreach sink $sinks {
      set distance [expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $sinks $best] inst x y
    lappend order $inst
    set sinks [lreplace $sinks $best $best]
  }

  # A branch's centre is the mean place of its flops, found by walking it.
  set walked {}
  foreach branch $branches {
    lassign [restitch_walk $branch $domain_flops 0 0] flops
    if {$flops eq {}} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
      lassign [scan_stitch_centre $inst] fx fy
      incr sum_x $fx
      incr sum_y $fy
    }
    lappend walked [list $branch [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
  }
  while {$walked ne {}} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $walked {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set branch [lindex $walked $best 0]
    set walked [lreplace $walked $best $best]
    lassign [restitch_walk $branch $domain_flops $x $y] flops x y
    lappend order {*}$flops
  }
  return [list $order $x $y]
}

# Flops in walking order, grouped into units: a synchronizer's two stages
# travel together where its first stage stands.
proc restitch_units {clock domains second_stage first_stage} {
  set block [ord::get_db_block]
  set domain_flops {}
  foreach inst [dict get $domains $clock] {
    dict set domain_flops $inst 1
  }
  set port [$block findBTerm $clock]
  set core [$block getCoreArea]
  lassign [restitch_walk [$port getNet] $domain_flops [$core xMin] \
    [expr {([$core yMin] + [$core yMax]) / 2}]] order
  if {[llength $order] != [dict size $domain_flops]} {
    utl::error FLW 972 "The walk down the $clock tree met [llength $order] of [dict size $domain_flops] scan flops."
  }
  set units {}
  foreach inst $order {
    if {[dict exists $first_stage $inst]} {
      continue
    }
    if {[dict exists $second_stage $inst]} {
      lappend units [list $inst [dict get $second_stage $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Cuts units into chains of equal flop counts. A chain that would end on a
# synchronizer ends one unit earlier.
proc restitch_cut {units count} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set chains {}
  set chain {}
  set flops 0
  foreach unit $units {
    lappend chain $unit
    incr flops [llength $unit]
    set target [expr {($total * ([llength $chains] + 1) + $count - 1) / $count}]
    if {[llength $chains] < $count - 1 && $flops >= $target && [llength $unit] == 1} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain
  if {[llength $chains] != $count} {
    utl::error FLW 973 "Cut [llength $chains] chains, expected $count."
  }
  if {[llength [lindex $chains end end]] != 1} {
    # The last chain ends on a synchronizer: its last single flop moves to
    # the end.
    set chain [lindex $chains end]
    for {set position [expr {[llength $chain] - 2}]} {$position >= 0} {incr position -1} {
      if {[llength [lindex $chain $position]] == 1} {
        set single [lindex $chain $position]
        set chain [linsert [lreplace $chain $position $position] end $single]
        break
      }
    }
    lset chains end $chain
  }
  return $chains
}

set chains [restitch_cut [restitch_units $core_clock $domains $second_stage $first_stage] [expr {$chain_count - 1}]]
lappend chains {*}[restitch_cut [restitch_units $apb_clock $domains $second_stage $first_stage] 1]

# PORTS

# Each scan_in feeds its chain through the port buffer, if the flow put one
# there, and each scan_out takes its chain's last flop through its own.
proc restitch_port_net {bterm direction} {
  set net [$bterm getNet]
  set buffer NULL
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    if {$direction eq "in" && [$iterm isInputSignal] && [llength [$net getITerms]] == 1} {
      set buffer $inst
    }
    if {$direction eq "out" && [$iterm isOutputSignal]} {
      set buffer $inst
    }
  }
  return $buffer
}

# STITCH

set old_nets {}
set same_leaf 0
set pairs 0
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    utl::error FLW 974 "Port scan_in\[$index\] or scan_out\[$index\] is missing or open."
  }
  set in_buffer [restitch_port_net $scan_in in]
  set previous [expr {$in_buffer eq "NULL" ? [$scan_in getNet] : [[$in_buffer findITerm Y] getNet]}]
  set previous_clock NULL
  set length 0
  foreach unit [lindex $chains $index] {
    foreach inst $unit {
      set si [$inst findITerm SI]
      set old [$si getNet]
      if {$old ne "NULL"} {
        dict set old_nets [$old getName] 1
      }
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $previous
      }
      set clock_net [[$inst findITerm CLK] getNet]
      if {$previous_clock ne "NULL"} {
        incr pairs
        if {$clock_net eq $previous_clock} {
          incr same_leaf
        }
      }
      set previous_clock $clock_net
      incr length
    }
  }

  set out_buffer [restitch_port_net $scan_out out]
  if {$out_buffer ne "NULL"} {
    set input [$out_buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
  }
  if {$old ne "NULL"} {
    dict set old_nets [$old getName] 1
  }
  puts "Scan restitch: chain $index has $length flops"
}

# Buffers and nets left without loads by the old chains go.
set swept 0
foreach name [dict keys $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    set before [llength [$block getInsts]]
    scan_stitch_sweep $net
    incr swept [expr {$before - [llength [$block getInsts]]}]
  }
}
global_connect
puts [format "Scan restitch: %d of %d neighbours share a leaf net (%.1f%%), %d cells left without loads removed" \
  $same_leaf $pairs [expr {100.0 * $same_leaf / $pairs}] $swept]
