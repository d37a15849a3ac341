# REGISTER FILE BRANCHES

# Where the settings give REGISTER_FILE_BRANCHES, each copy group of the
# register file hangs under one buffer of its own before the tree is built:
# a curve's 65 knot shadow gates with its active gate, the matrix's nine
# shadow gates with its active gate, and the window's two shadow gates with
# the histogram window's active gate. The buffer stands at the middle of the
# group's gates and is kept by the tree builder, which builds the group's own
# tree below it and balances it against the rest. Its net stays open to the
# builder: kept as well, it went unbuffered to its 66 gates, with 303 ps of
# slew on curve 5's. The launch clock of a
# copy (the shadow flop) and its capture clock (the active flop) then share
# the path down to that buffer and below, where the whole group used to
# share only the tree's first levels.
#
# The hook runs at the end of the feeder's, on the root net that it leaves
# in ::clock_root_net.

proc register_file_branch_groups {block} {
  set groups {}
  for {set curve 0} {$curve < 6} {incr curve} {
    set gates {}
    for {set knot 0} {$knot < 65} {incr knot} {
      lappend gates [$block findInst "u_register_file.g_curve\[$curve\].g_knot\[$knot\].u_shadow_gate.u_icg"]
    }
    lappend gates [$block findInst "u_register_file.g_curve\[$curve\].u_active_gate.u_icg"]
    foreach inst [$block getInsts] {
      if {[string match "clk_active_clone_curve${curve}_*" [$inst getName]]} {
        lappend gates $inst
      }
    }
    dict set groups curve$curve $gates
  }
  set gates {}
  for {set coefficient 0} {$coefficient < 9} {incr coefficient} {
    lappend gates [$block findInst "u_register_file.g_matrix\[$coefficient\].u_shadow_gate.u_icg"]
  }
  lappend gates [$block findInst u_register_file.u_matrix_active_gate.u_icg]
  dict set groups matrix $gates
  dict set groups window [list [$block findInst u_register_file.u_window_x_gate.u_icg] \
    [$block findInst u_register_file.u_window_y_gate.u_icg] [$block findInst u_histogram_window.u_active_gate.u_icg]]
  return $groups
}

# ACTIVE GATE CLONES

# Where the settings give REGISTER_FILE_ACTIVE_CLONES (knots a gate), each
# curve's active gate is copied once for each further group of that many
# knots. The gate keeps the first group's flops and each copy takes its
# group's, with the gate's enable and scan override, and stands at the middle
# of its flops. Each gate then drives tens of flops, as a shadow gate drives
# ten, in place of one gate driving 650 through two levels of buffers, so
# that an active copy's clock no longer comes a level after its shadow's.
# With REGISTER_FILE_CLONE_NETS_KEPT the gates' own nets are kept from the
# tree builder, so that each gate drives its 50 flops with no buffer between,
# as a shadow gate drives its ten.
proc register_file_active_clones {block} {
  set knots_per_gate $::env(REGISTER_FILE_ACTIVE_CLONES)
  set master [[ord::get_db] findMaster $::env(REGISTER_FILE_CLONE_CELL)]
  if {$master eq "NULL"} {
    utl::error FLW 947 "REGISTER_FILE_CLONE_CELL $::env(REGISTER_FILE_CLONE_CELL) is not a cell of the library."
  }
  set scan_master NULL
  if {[info exists ::env(REGISTER_FILE_CLONE_SCAN_CELL)] && $::env(REGISTER_FILE_CLONE_SCAN_CELL) ne ""} {
    set scan_master [[ord::get_db] findMaster $::env(REGISTER_FILE_CLONE_SCAN_CELL)]
    if {$scan_master eq "NULL"} {
      utl::error FLW 950 "REGISTER_FILE_CLONE_SCAN_CELL $::env(REGISTER_FILE_CLONE_SCAN_CELL) is not a cell of the library."
    }
  }
  set keep_nets [expr {[info exists ::env(REGISTER_FILE_CLONE_NETS_KEPT)] && $::env(REGISTER_FILE_CLONE_NETS_KEPT) ne ""}]
  set clones 0
  set gated_nets {}
  for {set curve 0} {$curve < 6} {incr curve} {
    set gate [$block findInst "u_register_file.g_curve\[$curve\].u_active_gate.u_icg"]
    set gated [[$gate findITerm GCLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set scan [[$gate findITerm SE] getNet]
    set groups {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![regexp {active\\?\[([0-9]+)\\?\]} [[$iterm getInst] getName] -> bit]} {
        utl::error FLW 948 "Active gate of curve $curve drives [[$iterm getInst] getName], not an active copy."
      }
      dict lappend groups [expr {$bit / 10 / $knots_per_gate}] $iterm
    }
    if {[llength [concat {*}[dict values $groups]]] != 650} {
      utl::error FLW 949 "Active gate of curve $curve drives [llength [concat {*}[dict values $groups]]] flops, 650 expected."
    }
    $gate swapMaster $master

    # The copies' scan overrides hang behind a buffer of their own, because
    # the scan_en tree's nets carry at most 16 loads and the tree stays as
    # stitched (40 loads on one net without it).
    set scan_net $scan
    if {$scan_master ne "NULL"} {
      set scan_buffer [odb::dbInst_create $block $scan_master scan_en_clone_buffer_curve$curve]
      set scan_net [odb::dbNet_create $block scan_en_clone_net_curve$curve]
      [$scan_buffer findITerm A] connect $scan
      [$scan_buffer findITerm Y] connect $scan_net
      $scan_buffer setDoNotTouch 1
    }
    set scan_x 0
    set scan_y 0

    foreach group [lsort -integer [dict keys $groups]] {
      set iterms [dict get $groups $group]
      if {$group == 0} {
        set clone $gate
      } else {
        set clone [odb::dbInst_create $block $master clk_active_clone_curve${curve}_$group]
        set net [odb::dbNet_create $block clk_active_clone_net_curve${curve}_$group]
        $net setSigType CLOCK
        [$clone findITerm ENA] connect $enable
        [$clone findITerm SE] connect $scan_net
        [$clone findITerm CLK] connect [[$gate findITerm CLK] getNet]
        [$clone findITerm GCLK] connect $net
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      set x 0
      set y 0
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] flop_x flop_y
        incr x $flop_x
        incr y $flop_y
      }
      $clone setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
      $clone setPlacementStatus PLACED
      lappend gated_nets [[$clone findITerm GCLK] getNet]
      if {$group > 0} {
        incr scan_x [expr {$x / [llength $iterms]}]
        incr scan_y [expr {$y / [llength $iterms]}]
      }
    }
    if {$scan_master ne "NULL"} {
      set copies [expr {[dict size $groups] - 1}]
      $scan_buffer setLocation [expr {$scan_x / $copies}] [expr {$scan_y / $copies}]
      $scan_buffer setPlacementStatus PLACED
    }
  }
  if {$keep_nets} {
    foreach net $gated_nets {
      $net setDoNotTouch 1
    }
  }
  puts "Register file clones: $clones copies of the six active gates, [$master getName], $knots_per_gate knots a gate"
}

# With REGISTER_FILE_ACTIVE_ON_BRANCH the active gates and their copies stay
# at their flops and on the branch net itself, a level above the shadow
# gates' leaf buffers, because each drives its 130 flops through a tree of
# its own while a shadow gate drives ten directly.
proc register_file_active_kept {gate} {
  if {![info exists ::env(REGISTER_FILE_ACTIVE_ON_BRANCH)] || $::env(REGISTER_FILE_ACTIVE_ON_BRANCH) eq ""} {
    return 0
  }
  return [regexp {active_gate|active_clone} [$gate getName]]
}

# OWN TREE BELOW A BRANCH

# With REGISTER_FILE_BRANCH_NET_OPEN the branch net itself is left to the
# builder, whose sinks there are the leaf buffers and the active gates, so
# that it balances the time behind them against the rest of the tree. Kept
# too, the branch nets left the tree with 101 ps of skew (trial 5).

# Where the settings give REGISTER_FILE_BRANCH_LEAF_GATES, the tree below a
# branch is built here and kept from the tree builder: the branch drives its
# gates directly when they are no more than that many, and otherwise one
# leaf buffer (REGISTER_FILE_BRANCH_LEAF_CELL) for each cluster of at most
# that many gates, the clusters grown by nearest centre from gates spread
# along the group. The builder still balances the rest of the tree against
# the time behind the branch.
proc register_file_branch_tree {block group net gates} {
  set limit $::env(REGISTER_FILE_BRANCH_LEAF_GATES)
  set gates [lmap gate $gates {
    if {[register_file_active_kept $gate]} {
      continue
    }
    set gate
  }]
  set count [expr {([llength $gates] + $limit - 1) / $limit}]
  if {$count <= 1} {
    set direct ""
    if {[info exists ::env(REGISTER_FILE_BRANCH_DIRECT_CELL)] && [llength $gates] > 16} {
      set direct $::env(REGISTER_FILE_BRANCH_DIRECT_CELL)
    }
    if {$direct ne ""} {
      set master [[ord::get_db] findMaster $direct]
      if {$master eq "NULL"} {
        utl::error FLW 952 "REGISTER_FILE_BRANCH_DIRECT_CELL $direct is not a cell of the library."
      }
      set branch [$block findInst clk_branch_$group]
      $branch setDoNotTouch 0
      $branch swapMaster $master
      $branch setDoNotTouch 1
    }
    if {![info exists ::env(REGISTER_FILE_BRANCH_NET_OPEN)] || $::env(REGISTER_FILE_BRANCH_NET_OPEN) eq ""} {
      $net setDoNotTouch 1
    }
    puts "Register file branch $group: [llength $gates] gates on the branch net, no leaf buffer"
    return
  }
  set master [[ord::get_db] findMaster $::env(REGISTER_FILE_BRANCH_LEAF_CELL)]
  if {$master eq "NULL"} {
    utl::error FLW 951 "REGISTER_FILE_BRANCH_LEAF_CELL $::env(REGISTER_FILE_BRANCH_LEAF_CELL) is not a cell of the library."
  }

  # Centres start at gates spread along x, then move to their members
  set sorted [lsort -integer -index 1 [lmap gate $gates {list $gate {*}[$gate getLocation]}]]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    set pick [lindex $sorted [expr {($index * [llength $sorted]) / $count + [llength $sorted] / (2 * $count)}]]
    lappend centres [lrange $pick 1 2]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach entry $sorted {
      lassign $entry gate gate_x gate_y
      set best 0
      set best_distance ""
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] centre_x centre_y
        set distance [expr {abs($gate_x - $centre_x) + abs($gate_y - $centre_y)}]
        if {[llength [lindex $members $index]] < $limit && ($best_distance eq "" || $distance < $best_distance)} {
          set best $index
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $entry]]
    }
    set centres [lmap cluster $members {
      set sum_x 0
      set sum_y 0
      foreach entry $cluster {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      list [expr {$sum_x / max(1, [llength $cluster])}] [expr {$sum_y / max(1, [llength $cluster])}]
    }]
  }

  for {set index 0} {$index < $count} {incr index} {
    set leaf [odb::dbInst_create $block $master clk_branch_leaf_${group}_$index]
    set leaf_net [odb::dbNet_create $block clk_branch_leaf_net_${group}_$index]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $net
    [$leaf findITerm Y] connect $leaf_net
    foreach entry [lindex $members $index] {
      set clock_pin [[lindex $entry 0] findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $leaf_net
    }
    lassign [lindex $centres $index] centre_x centre_y
    $leaf setLocation $centre_x $centre_y
    $leaf setPlacementStatus PLACED
    $leaf setDoNotTouch 1
    $leaf_net setDoNotTouch 1
  }
  if {![info exists ::env(REGISTER_FILE_BRANCH_NET_OPEN)] || $::env(REGISTER_FILE_BRANCH_NET_OPEN) eq ""} {
    $net setDoNotTouch 1
  }
  puts "Register file branch $group: $count leaf buffers of at most $limit gates"
}

proc register_file_branches {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [$block findNet $::clock_root_net]
  set master [$db findMaster $::env(REGISTER_FILE_BRANCH_CELL)]
  if {$master eq "NULL"} {
    utl::error FLW 944 "REGISTER_FILE_BRANCH_CELL $::env(REGISTER_FILE_BRANCH_CELL) is not a cell of the library."
  }
  set active 1
  if {[info exists ::env(REGISTER_FILE_ACTIVE_CLONES)] && $::env(REGISTER_FILE_ACTIVE_CLONES) ne ""} {
    register_file_active_clones $block
    set active [expr {(65 + $::env(REGISTER_FILE_ACTIVE_CLONES) - 1) / $::env(REGISTER_FILE_ACTIVE_CLONES)}]
  }
  set curve_gates [expr {65 + $active}]
  set expected [list curve0 $curve_gates curve1 $curve_gates curve2 $curve_gates curve3 $curve_gates \
    curve4 $curve_gates curve5 $curve_gates matrix 10 window 3]
  dict for {group gates} [register_file_branch_groups $block] {
    if {[lsearch -exact $gates NULL] >= 0 || [llength $gates] != [dict get $expected $group]} {
      utl::error FLW 945 "Register file branch $group: [llength $gates] gates found, [dict get $expected $group] expected."
    }
    set x 0
    set y 0
    foreach gate $gates {
      set clock_pin [$gate findITerm CLK]
      if {[$clock_pin getNet] ne $root} {
        utl::error FLW 946 "Register file branch $group: [$gate getName] is not on $::clock_root_net."
      }
      lassign [$gate getLocation] gate_x gate_y
      incr x $gate_x
      incr y $gate_y
    }
    set x [expr {$x / [llength $gates]}]
    set y [expr {$y / [llength $gates]}]

    # With REGISTER_FILE_GATE_PULL each gate moves that share of the way to
    # the branch, so that the free-running branch net spans less of the
    # group's area. The gated nets grow instead, and they switch only at the
    # register file's writes and swaps.
    if {[info exists ::env(REGISTER_FILE_GATE_PULL)] && $::env(REGISTER_FILE_GATE_PULL) ne ""} {
      set pull $::env(REGISTER_FILE_GATE_PULL)
      foreach gate $gates {
        if {[register_file_active_kept $gate]} {
          continue
        }
        lassign [$gate getLocation] gate_x gate_y
        $gate setLocation [expr {round($gate_x + ($x - $gate_x) * $pull)}] [expr {round($gate_y + ($y - $gate_y) * $pull)}]
      }
    }

    set buffer [odb::dbInst_create $block $master clk_branch_$group]
    set net [odb::dbNet_create $block clk_branch_net_$group]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    foreach gate $gates {
      set clock_pin [$gate findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts [format "Register file branch %s: %d gates under clk_branch_%s at (%.1f, %.1f) um" \
      $group [llength $gates] $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {[info exists ::env(REGISTER_FILE_BRANCH_LEAF_GATES)] && $::env(REGISTER_FILE_BRANCH_LEAF_GATES) ne ""} {
      register_file_branch_tree $block $group $net $gates
    }
  }
  global_connect
}

register_file_branches
