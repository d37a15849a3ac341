source [file join [file dirname [info script]] read_layout.tcl]

set chain_count 16
set reset_ports {rst_n presetn}
# The scan_en tree is built with at most 24 loads a net. A net far above
# that was left out of the tree or rebuilt by a repair.
set fanout_limit 32
set failures 0

proc report_item {name passed detail} {
  upvar #0 failures failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|CKBUF)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Driver of a net behind buffers and inverters, and clock gates if asked
proc source_of {net through_gates} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set port [input_port $net]
    if {$port ne "NULL"} {
      return $port
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {$through_gates && [string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst] || [is_inverter $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $driver
    }
  }
  return NULL
}

# FLOPS AND CLOCKS

set flops {}
set clocks {}
set unclocked {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  lappend flops $inst
  set root [source_of [[$inst findITerm CLK] getNet] 1]
  if {$root ne "NULL" && [string match *dbBTerm $root]} {
    dict set clocks $inst [$root getName]
  } else {
    dict set clocks $inst ""
    lappend unclocked [$inst getName]
  }
}
report_item "flop clocks" [expr {$unclocked eq {} && $flops ne {}}] \
  [string trim "[llength $flops] flops, [llength $unclocked] without a clock port [lrange $unclocked 0 4]"]

# RESET SYNCHRONIZERS

# The raw reset enters the D pin of a plain first stage, which feeds the D pin
# of a plain second stage. These four flops stay off the chains.
set reset_stages {}
foreach inst $flops {
  set source [source_of [[$inst findITerm D] getNet] 0]
  if {[string match *dbBTerm $source] && [$source getName] in $reset_ports} {
    dict set reset_stages $inst first
  }
}
foreach inst $flops {
  set source [source_of [[$inst findITerm D] getNet] 0]
  if {[string match *dbITerm $source] && [dict exists $reset_stages [$source getInst]] &&
      [dict get $reset_stages [$source getInst]] eq "first"} {
    dict set reset_stages $inst second
  }
}
set plain_stages 0
foreach inst [dict keys $reset_stages] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain_stages
  }
}
report_item "reset synchronizers" \
  [expr {[dict size $reset_stages] == 2 * [llength $reset_ports] && $plain_stages == [dict size $reset_stages]}] \
  "[dict size $reset_stages] stages, $plain_stages of them plain flops, expected [expr {2 * [llength $reset_ports]}]"

# CHAINS

# Each chain is followed back from scan_out[i] over buffers, inverters and the
# SI pins of scan flops to scan_in[i].
set on_chain {}
set chain_ends {}
set chain_faults {}
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    lappend chain_faults "chain $index has no scan_in or scan_out port"
    lappend lengths 0
    continue
  }
  set net [$scan_out getNet]
  set length 0
  set last NULL
  set steps 0
  while {1} {
    if {$net eq "NULL"} {
      lappend chain_faults "chain $index is open"
      break
    }
    if {[lsearch -exact [$net getBTerms] $scan_in] >= 0} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [incr steps] > 100000} {
      lappend chain_faults "chain $index: net [$net getName] has no driver"
      break
    }
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {[string match SDF* [[$inst getMaster] getName]] && $pin eq "QN"} {
      if {[dict exists $on_chain $inst]} {
        lappend chain_faults "[$inst getName] on chains [dict get $on_chain $inst] and $index"
        break
      }
      dict set on_chain $inst $index
      if {$last eq "NULL"} {
        set last $inst
      }
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[is_buffer $inst] || [is_inverter $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      lappend chain_faults "chain $index passes through [$inst getName] ([[$inst getMaster] getName])"
      break
    }
  }
  lappend lengths $length
  if {$last ne "NULL"} {
    dict set chain_ends $index $last
  }
}
set extra [$block findBTerm "scan_in\[$chain_count\]"]
if {$extra ne "NULL"} {
  lappend chain_faults "a port scan_in\[$chain_count\] beyond the planned chains"
}
puts "FIGURE chain_lengths [join $lengths { }]"
report_item "chains" [expr {$chain_faults eq {}}] \
  [expr {$chain_faults eq {} ? "$chain_count chains from scan_in to scan_out" : [join [lrange $chain_faults 0 5] {, }]}]

set chain_clocks {}
dict for {inst index} $on_chain {
  dict set chain_clocks $index [dict get $clocks $inst] 1
}
set per_clock [dict create clk 0 pclk 0]
set mixed {}
dict for {index clock_set} $chain_clocks {
  if {[dict size $clock_set] != 1} {
    lappend mixed "chain $index on [join [dict keys $clock_set] { and }]"
  } else {
    dict incr per_clock [dict keys $clock_set]
  }
}
report_item "chain clocks" [expr {$mixed eq {} && [dict get $per_clock clk] == $chain_count - 1 && [dict get $per_clock pclk] == 1}] \
  [expr {$mixed eq {} ? "[dict get $per_clock clk] chains on clk, [dict get $per_clock pclk] on pclk" : [join $mixed {, }]}]

set off_chain {}
foreach inst $flops {
  if {![dict exists $on_chain $inst] && ![dict exists $reset_stages $inst]} {
    lappend off_chain [$inst getName]
  }
}
report_item "flops on chains" [expr {$off_chain eq {} && [dict size $on_chain] > 0}] \
  [string trim "[dict size $on_chain] on chains, [dict size $reset_stages] reset stages off them, [llength $off_chain] other flops off them [lrange $off_chain 0 4]"]

# CHAIN ENDS

# A first stage drives only the D pin of one flop on its own clock and takes
# its D from logic behind a flop on another clock. The flop that it drives is
# the second stage.
proc crosses_clock {inst clocks} {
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
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $clocks $source]} {
        if {[dict get $clocks $source] ne $clock} {
          return 1
        }
        continue
      }
      if {[[$source getMaster] isBlock]} {
        continue
      }
      foreach pin [$source getITerms] {
        if {[$pin isInputSignal]} {
          lappend next [$pin getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

proc functional_loads {inst} {
  set loads {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      set load [$iterm getInst]
      if {[is_buffer $load] || [is_inverter $load]} {
        lappend nets [[$load findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc is_first_stage {inst clocks} {
  set loads [functional_loads $inst]
  if {[llength $loads] != 1} {
    return 0
  }
  set load [lindex $loads 0]
  set second [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $clocks $second] ||
      [dict get $clocks $second] ne [dict get $clocks $inst]} {
    return 0
  }
  return [crosses_clock $inst $clocks]
}

set bad_ends {}
set synchronizers 0
dict for {index inst} $chain_ends {
  set first_stage [is_first_stage $inst $clocks]
  set second_stage 0
  set source [source_of [[$inst findITerm D] getNet] 0]
  if {[string match *dbITerm $source] && [dict exists $clocks [$source getInst]]} {
    set second_stage [is_first_stage [$source getInst] $clocks]
  }
  if {$first_stage || $second_stage} {
    lappend bad_ends "chain $index ends on the [expr {$first_stage ? {first} : {second}}] stage [$inst getName]"
  }
}
dict for {inst index} $on_chain {
  incr synchronizers [is_first_stage $inst $clocks]
}
puts "FIGURE synchronizers_on_chains $synchronizers"
report_item "chain ends" [expr {$bad_ends eq {} && [dict size $chain_ends] == $chain_count}] \
  [expr {$bad_ends eq {} ? "[dict size $chain_ends] chain ends, none on a synchronizer" : [join $bad_ends {, }]}]

# SCAN ENABLE TREE

# scan_en reaches the SE pin of every scan flop and clock gate through
# buffers alone. No net of the tree, the port's own included, drives more
# than the fanout limit.
set port [$block findBTerm scan_en]
set reached {}
set tree_faults {}
set largest 0
set port_loads 0
set buffers 0
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  lappend tree_faults "no scan_en port or net"
} else {
  set nets [list [list [$port getNet] 0]]
  foreach iterm [[$port getNet] getITerms] {
    incr port_loads [$iterm isInputSignal]
  }
  while {$nets ne {}} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $inst] || [is_inverter $inst]} {
        incr buffers
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [is_inverter $inst]}]]
      } elseif {$pin eq "SE"} {
        if {$inverted} {
          lappend tree_faults "[$inst getName]/SE gets scan_en inverted"
        }
        dict set reached $inst 1
      } else {
        lappend tree_faults "scan_en reaches [$inst getName]/$pin"
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
}
set missed {}
foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  if {$se ne "NULL" && ![dict exists $reached $inst]} {
    lappend missed [$inst getName]
  }
}
if {$missed ne {}} {
  lappend tree_faults "[llength $missed] SE pins off the tree [lrange $missed 0 4]"
}
if {$largest > $fanout_limit} {
  lappend tree_faults "a tree net drives $largest loads"
}
puts "FIGURE scan_enable_tree [dict size $reached] SE pins, $buffers buffers, $port_loads loads on the port, largest fanout $largest"
report_item "scan_en tree" [expr {$tree_faults eq {}}] \
  [expr {$tree_faults eq {} ? "every SE pin behind buffers, fanout $largest at most, limit $fanout_limit" : [join [lrange $tree_faults 0 5] {, }]}]

# RESULT

if {$failures} {
  puts "Scan chain check: $failures items failed"
  exit 1
}
puts "Scan chain check: all items passed"
