set db [ord::get_db]
set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_common.tcl]

lassign [scan_registers $block] clocks domains second_stage

# CHAIN ORDER

# pclk gets one chain and clk the other fifteen. The clk flops are cut into
# fifteen bands by height with equal counts, and each band runs west to east
# from its scan_in pin to its scan_out pin.
set apb_clock pclk
set core_clock clk
set chain_count 16
if {[lsort [dict keys $domains]] ne [lsort [list $apb_clock $core_clock]]} {
  utl::error FLW 932 "Scan flops are clocked by [dict keys $domains], expected $core_clock and $apb_clock."
}

# A chain must not end on a synchronizer, so the last single flop of the chain
# moves behind a synchronizer that would otherwise close it.
proc scan_stitch_order {units} {
  set units [lsort -integer -index 1 $units]
  if {[llength [lindex $units end 0]] == 1} {
    return $units
  }
  for {set position [expr {[llength $units] - 2}]} {$position >= 0} {incr position -1} {
    if {[llength [lindex $units $position 0]] == 1} {
      set single [lindex $units $position]
      set units [lreplace $units $position $position]
      return [linsert $units end $single]
    }
  }
  utl::error FLW 933 "A chain holds only synchronizers."
}

set chains {}
set core_units [lsort -integer -index 2 [scan_stitch_units [dict get $domains $core_clock] second_stage]]
set core_flops [llength [dict get $domains $core_clock]]
set band_count [expr {$chain_count - 1}]
set band {}
set band_flops 0
set band_index 0
foreach unit $core_units {
  lappend band $unit
  incr band_flops [llength [lindex $unit 0]]
  if {$band_index < $band_count - 1 && $band_flops * $band_count >= $core_flops * ($band_index + 1)} {
    lappend chains [scan_stitch_order $band]
    set band {}
    incr band_index
  }
}
lappend chains [scan_stitch_order $band]
lappend chains [scan_stitch_order [scan_stitch_units [dict get $domains $apb_clock] second_stage]]
if {[llength $chains] != $chain_count} {
  utl::error FLW 934 "Built [llength $chains] chains, expected $chain_count."
}

# STITCH

set tie_net [$block findNet scan_chain_tie]

for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 935 "Port scan_in\[$index\] or scan_out\[$index\] is missing."
  }

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_chain_in$index"]
    $scan_in connect $previous
  }
  set length 0
  foreach unit [lindex $chains $index] {
    foreach inst [lindex $unit 0] {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $previous
      }
      incr length
    }
  }

  # The RTL ties scan_out low. The tie and its port buffer go, and the port
  # moves onto the net of the last flop.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL"} {
    scan_stitch_sweep $old_net
  }
  $scan_out connect $previous

  puts "Scan stitch: chain $index has $length flops"
}

if {$tie_net ne "NULL"} {
  scan_stitch_sweep $tie_net
}

# SCAN ENABLE TREE

# scan_en reaches every scan flop and clock gate. Loads are split by location
# into groups of at most 16, each behind a buffer at its centre, level by level
# until the port drives no more than 16. The buffers are dont_touch, because
# timing-driven placement removes every other buffer before it starts.
# scan_en is constant in both modes, so no repair sees its slew. The tree is
# therefore sized here, BUFx6f at the flops and BUFx12f above, because BUFx4
# with 24 loads broke the slew limit at SE pins once the wires were extracted.
set fanout 16
set leaf_buffer [$db findMaster BUFx6f_ASAP7_75t_L]
set trunk_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set scan_enable [$block findNet scan_en]

# Split by location into groups of at most fanout
proc scan_stitch_split {items fanout} {
  set groups [expr {([llength $items] + $fanout - 1) / $fanout}]
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set cut [expr {[llength $sorted] * ($groups / 2) / $groups}]
  return [concat [scan_stitch_split [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
    [scan_stitch_split [lrange $sorted $cut end] $fanout]]
}

set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [scan_stitch_centre [$iterm getInst]] x y
    lappend loads [list $iterm $x $y]
  }
}
set level 0
set tree {}
while {[llength $loads] > $fanout} {
  set next_loads {}
  set group_index 0
  foreach group [scan_stitch_split $loads $fanout] {
    set master [expr {$level == 0 ? $leaf_buffer : $trunk_buffer}]
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$group_index"]
    set net [odb::dbNet_create $block "scan_en_tree_${level}_$group_index"]
    set x 0
    set y 0
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
      set x [expr {$x + [lindex $load 1]}]
      set y [expr {$y + [lindex $load 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree $buffer
    lappend next_loads [list [$buffer findITerm A] $x $y]
    incr group_index
  }
  set loads $next_loads
  incr level
}
foreach buffer $tree {
  $buffer setDoNotTouch 1
}
global_connect
puts "Scan stitch: scan_en tree of [llength $tree] buffers in $level levels"
