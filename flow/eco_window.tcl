source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

set db [ord::get_db]
set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_common.tcl]
source $::env(ECO_CHANGE)

set spef_file $::env(RESULTS_DIR)/5_5_eco_window.spef
set drc_file $::env(REPORTS_DIR)/5_5_eco_window_drc.rpt

# Centre of an instance, and the driver of a net
proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Pins and their places on every signal net
proc eco_snapshot {} {
  upvar #0 block block
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
    }]]
    dict set nets [$net getName] $pins
  }
  return $nets
}

# TREE ARRIVALS

# The new gates hang on the free clk tree where its arrival, plus the gate and
# its buffers, meets the mean arrival at the leaves. Release 1.0's extracted
# wires give the tree's arrivals.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_start.spef
}
set_propagated_clock [all_clocks]

proc eco_arrival {iterm} {
  set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    utl::error FLW 990 "No clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  return $arrival
}

set tree {}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set root [scan_stitch_source [[$inst findITerm A] getNet] 0]
  if {$root eq "NULL" || ![string match *dbBTerm $root] || [$root getName] ne "clk"} {
    continue
  }
  lappend tree $inst
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
if {$leaves eq {}} {
  utl::error FLW 987 "No leaf buffer of the clk tree found."
}

# Mean arrival at the outputs of the leaf buffers
proc eco_leaf_arrival {} {
  upvar #0 leaves leaves
  set total 0.0
  foreach inst $leaves {
    set total [expr {$total + [eco_arrival [$inst findITerm Y]]}]
  }
  return [expr {$total / [llength $leaves]}]
}

# START CELLS

# Fill comes out so that new cells find free sites, and goes back in at the
# end. Every other cell of the frozen layout stays where it is.
remove_fillers
set start_cells {}
set start_places {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Every frozen cell must keep its place, orientation and size.
proc eco_check_frozen {step} {
  upvar #0 block block start_places start_places
  set changed {}
  dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend changed "$name removed"
    } elseif {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $place} {
      lappend changed "$name ($place, now [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName])"
    }
  }
  if {$changed ne {}} {
    utl::error FLW 991 "After $step, [llength $changed] frozen cells changed: [lrange $changed 0 4]"
  }
}
puts "ECO: [dict size $start_cells] cells in the frozen layout, fill removed"

global_route -start_incremental
set eco_nets_start [eco_snapshot]

# NETS

# A boundary net of the change is found on its driver in the frozen layout.
# A net of the change alone is created under the prefix eco1.
set boundary {}
foreach item $eco_boundary {
  lassign $item name kind instance pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 980 "The frozen layout has no port $name."
    }
    dict set boundary $name [$bterm getNet]
  } else {
    set inst [$block findInst $instance]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      utl::error FLW 981 "The frozen layout has no net on $instance/$pin."
    }
    dict set boundary $name [[$inst findITerm $pin] getNet]
  }
}

proc eco_net {name} {
  upvar #0 boundary boundary block block
  if {[dict exists $boundary $name]} {
    return [dict get $boundary $name]
  }
  set net [$block findNet eco1$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco1$name]
  }
  return $net
}

# Names keep their brackets escaped, as the frozen layout's names read from
# the netlist do, so that a bracket is never taken for a bus bit.
proc eco_instance {master_name name} {
  upvar #0 db db block block
  set name [string map {[ \\[ ] \\]} $name]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 982 "No cell $master_name for $name."
  }
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 983 "The frozen layout already has a cell $name."
  }
  return [odb::dbInst_create $block $master $name]
}

# NEW REGISTERS AND GATES

# Flops are created as their scan twins, as the scan swap makes them. Clock,
# scan enable and scan input pins are connected further down.
set new_flops {}
set new_gates {}
set clock_of {}
foreach item $eco_sequential {
  lassign $item name master pins
  if {[regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master -> edge suffix]} {
    set inst [eco_instance SDF$edge$suffix $name]
    lappend new_flops $inst
  } elseif {[string match ICG* $master]} {
    set inst [eco_instance $master $name]
    lappend new_gates $inst
  } else {
    utl::error FLW 984 "$name ($master) is neither a flop nor a clock gate."
  }
  dict for {pin net} $pins {
    if {$pin eq "CLK"} {
      dict set clock_of $inst $net
    } elseif {$pin ne "SE"} {
      [$inst findITerm $pin] connect [eco_net $net]
    }
  }
}

foreach item $eco_gates {
  lassign $item name master pins
  set inst [eco_instance $master eco1$name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect [eco_net $net]
  }
}
puts "ECO: [llength $new_flops] flops, [llength $new_gates] clock gates and [llength $eco_gates] gates from synthesis"

# OLD REGISTERS

# Revision 2 reads the window into the H0 valid flop and H0's gate, and the
# window registers and the new ID into the read data and error. Their D and
# enable pins take the old function combined with the new terms here, which
# the equivalence check proves against revision 2's synthesis. Registers keep
# QN only, so the terms are built on inverted values.
proc eco_flop_pin {name pin} {
  upvar #0 block block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 985 "The frozen layout has no register $name."
  }
  return [$inst findITerm $pin]
}

proc eco_qn {name} {
  return [[eco_flop_pin $name QN] getNet]
}

set patch_index 0
proc eco_gate {master inputs} {
  upvar #0 patch_index patch_index block block
  set name eco1_patch_$patch_index
  incr patch_index
  set inst [eco_instance ${master}_ASAP7_75t_L $name]
  set output [odb::dbNet_create $block eco1_patch_net_[expr {$patch_index - 1}]]
  [$inst findITerm Y] connect $output
  foreach pin {A B C D} net $inputs {
    if {$net ne ""} {
      [$inst findITerm $pin] connect $net
    }
  }
  return $output
}

proc eco_gate_pins {master pins} {
  upvar #0 patch_index patch_index block block
  set name eco1_patch_$patch_index
  incr patch_index
  set inst [eco_instance ${master}_ASAP7_75t_L $name]
  set output [odb::dbNet_create $block eco1_patch_net_[expr {$patch_index - 1}]]
  [$inst findITerm Y] connect $output
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $output
}

set patched {}
set register_file u_register_file
set reset_n [[eco_flop_pin u_core_reset.u_bypass Y] getNet]

# Address decode: 0x000, and 0x0C0 or 0x0C4 (bits 7 and 6 set)
set address {}
for {set bit 0} {$bit < 14} {incr bit} {
  lappend address [eco_qn "$register_file.command_address\[$bit\]\$_SDFF_PP0_"]
}
set zero_high [eco_gate AND3x1 [lrange $address 11 13]]
set zero_middle [eco_gate AND3x1 [lrange $address 8 10]]
set zero_low [eco_gate AND3x1 [lrange $address 3 5]]
set aligned [eco_gate AND2x2 [lrange $address 0 1]]
set zero_common [eco_gate AND4x1 [list $zero_high $zero_middle $zero_low $aligned]]
set select_window [eco_gate AND2x2 [list $zero_common [eco_gate NOR2x1 [lrange $address 6 7]]]]
set select_window_x [eco_gate AND2x2 [list $select_window [lindex $address 2]]]
set select_window_y [eco_gate NOR2x1 [list [eco_gate INVx1 [list $select_window]] [lindex $address 2]]]
set select_id [eco_gate AND4x1 [list $zero_common [lindex $address 2] [lindex $address 6] [lindex $address 7]]]

# A register access outside HIST_WAIT (state 2), out of reset
set state_0 [eco_qn "$register_file.state\[0\]\$_SDFFE_PP0P_"]
set state_1 [eco_qn "$register_file.state\[1\]\$_SDFFE_PP0P_"]
set not_hist_wait [eco_gate NAND2x1 [list [eco_gate INVx1 [list $state_1]] $state_0]]
set write_n [eco_qn "$register_file.command_write\$_SDFF_PP0_"]
set pending_n [eco_qn "$register_file.pending\$_SDFFE_PP0P_"]
set refused_n [eco_gate OR2x2 [list $write_n $pending_n]]
set served [eco_gate AND3x1 [list $not_hist_wait $reset_n $refused_n]]
set read_x [eco_gate AND2x2 [list $select_window_x $served]]
set read_y [eco_gate AND2x2 [list $select_window_y $served]]
set read_x_n [eco_gate INVx1 [list $read_x]]
set read_y_n [eco_gate INVx1 [list $read_y]]
set read_id [eco_gate AND4x1 [list $select_id $not_hist_wait $reset_n $write_n]]

# Read data: window bits OR in, the ID's revision field changes from 1 to 2
for {set bit 0} {$bit < 28} {incr bit} {
  if {$bit >= 12 && $bit < 16} {
    continue
  }
  set field [expr {$bit < 12 ? $bit : $bit - 4}]
  set reset_value [expr {$field < 12 ? 0 : 1}]
  set shadow_x [eco_qn "$register_file.window_x_shadow\[$field\]\$_SDFF_PP${reset_value}_"]
  set shadow_y [eco_qn "$register_file.window_y_shadow\[$field\]\$_SDFF_PP${reset_value}_"]
  set window [eco_gate_pins OAI22x1 [dict create A1 $read_x_n A2 $shadow_x B1 $read_y_n B2 $shadow_y]]
  set pin "$register_file.access_rdata\[$bit\]\$_DFFE_PP_/D"
  set iterm [eco_flop_pin [file dirname $pin] D]
  set old [$iterm getNet]
  $iterm disconnect
  if {$bit == 0} {
    set kept [eco_gate AND2x2 [list $old [eco_gate INVx1 [list $read_id]]]]
    $iterm connect [eco_gate OR2x2 [list $kept $window]]
  } elseif {$bit == 1} {
    $iterm connect [eco_gate OR3x1 [list $old $read_id $window]]
  } else {
    $iterm connect [eco_gate OR2x2 [list $old $window]]
  }
  lappend patched $pin
}

# Error: a window address is mapped, and refused only for a write while
# commit is pending
set error_pin [eco_flop_pin "$register_file.access_error\$_DFFE_PP_" D]
set old [$error_pin getNet]
$error_pin disconnect
$error_pin connect [eco_gate AND2x2 [list $old [eco_gate NAND2x1 [list $select_window $served]]]]
lappend patched "$register_file.access_error\$_DFFE_PP_/D"

# H0 takes a pixel only inside the window; the swap is left on every pixel
set in_window_n [eco_qn "u_histogram_window.in_window\$_SDFF_PP0_"]
set h0_valid_pin [eco_flop_pin "u_histogram.h0_valid\$_SDFF_PP0_" D]
set old [$h0_valid_pin getNet]
$h0_valid_pin disconnect
$h0_valid_pin connect [eco_gate NOR2x1 [list [eco_gate INVx1 [list $old]] $in_window_n]]
lappend patched "u_histogram.h0_valid\$_SDFF_PP0_/D"

set h0_enable_pin [eco_flop_pin "u_histogram.u_h0_gate.u_icg" ENA]
set old [$h0_enable_pin getNet]
$h0_enable_pin disconnect
$h0_enable_pin connect [eco_gate AND2x2 [list $old [eco_gate NAND2x1 [list $in_window_n $reset_n]]]]
lappend patched "u_histogram.u_h0_gate.u_icg/ENA"

foreach pin $eco_changed {
  if {$pin ni $patched} {
    utl::error FLW 986 "$pin reads new cells in revision 2 and is not patched."
  }
}
puts "ECO: [llength $patched] pins of old registers patched with $patch_index gates"

# PLACES

# A new cell starts at the mean place of what it connects to: the drivers of
# the frozen nets that it reads, and the other new cells, found by repeated
# averaging. Legalization then puts it in the nearest free sites.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}

proc eco_neighbours {inst} {
  upvar #0 start_cells start_cells
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    if {[string match eco1* [$net getName]]} {
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend result [$other getInst]
        }
      }
    } else {
      set driver [eco_driver $net]
      if {$driver ne "NULL" && [$driver getInst] ne $inst} {
        lappend result [$driver getInst]
      }
      if {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst && [dict exists $start_cells [[$other getInst] getName]]} {
            lappend result [$other getInst]
          }
        }
      }
    }
  }
  return $result
}

set core [$block getCoreArea]
set place {}
set neighbours {}
foreach inst $new_cells {
  dict set neighbours $inst [eco_neighbours $inst]
  dict set place $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
foreach inst [dict keys $start_cells] {
  set inst [$block findInst $inst]
  dict set place $inst [eco_centre $inst]
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    set others [dict get $neighbours $inst]
    if {$others eq {}} {
      continue
    }
    set x 0
    set y 0
    foreach other $others {
      lassign [dict get $place $other] other_x other_y
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
    }
    dict set place $inst [list [expr {$x / [llength $others]}] [expr {$y / [llength $others]}]]
  }
}
foreach inst $new_cells {
  lassign [dict get $place $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Split by location into groups of at most size
proc eco_split {items size} {
  set groups [expr {([llength $items] + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set cut [expr {[llength $sorted] * ($groups / 2) / $groups}]
  return [concat [eco_split [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [eco_split [lrange $sorted $cut end] $size]]
}

proc eco_nearest {candidates x y} {
  set best NULL
  set best_distance -1
  foreach candidate $candidates {
    lassign [eco_centre $candidate] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# CLOCKS

# No tree builder runs here. A new clock gate, and a new flop on the free
# clock, hang on the nearest leaf buffer of the free clk tree. Under a new
# gate, the flops are split by place into groups of at most eight, each
# behind a clock buffer, because one ICGx1 under 48 flops is far over the
# clock slew limit.
# Tree buffer near a place whose output, with the tap's wire to that place
# taken at 0.5 ps a micron, arrives closest to a target: among those within
# 20 um, or else the ten nearest
proc eco_tree_buffer {x y target} {
  upvar #0 tree tree tree_arrival tree_arrival
  set near {}
  foreach inst $tree {
    lassign [eco_centre $inst] other_x other_y
    lappend near [list $inst [expr {abs($other_x - $x) + abs($other_y - $y)}]]
  }
  set near [lsort -integer -index 1 $near]
  set candidates {}
  foreach item $near {
    if {[lindex $item 1] <= 20000} {
      lappend candidates [lindex $item 0]
    }
  }
  if {[llength $candidates] < 10} {
    set candidates [lmap item [lrange $near 0 9] {lindex $item 0}]
  }
  set best NULL
  foreach inst $candidates {
    lassign [eco_centre $inst] other_x other_y
    set wire [expr {0.5e-3 * (abs($other_x - $x) + abs($other_y - $y))}]
    set error [expr {abs([dict get $tree_arrival $inst] + $wire - $target)}]
    if {$best eq "NULL" || $error < $best_error} {
      set best $inst
      set best_error $error
    }
  }
  return $best
}

set tree_arrival {}
foreach inst $tree {
  dict set tree_arrival $inst [eco_arrival [$inst findITerm Y]]
}
set leaf_arrival [eco_leaf_arrival]

# Each new gate takes its clock through a tap buffer placed at the tree
# buffer that feeds it, so the wire to the gate loads the tap and not the
# tree: hung straight on a tree net 40 um away, two gates made a branch of
# the release's flops 18 ps later. The tap, the gate and one clock buffer
# take about 120 ps at SS. What remains after the first route is corrected
# further down.
set gate_delay 120.0
set clock_buffer [$db findMaster BUFx4f_ASAP7_75t_L]
set gated_flops {}
foreach inst $new_flops {
  set net [dict get $clock_of $inst]
  if {$net eq "clk"} {
    lassign [eco_centre $inst] x y
    [$inst findITerm CLK] connect [[[eco_nearest $leaves $x $y] findITerm Y] getNet]
  } else {
    dict lappend gated_flops $net $inst
  }
}
set clock_groups {}
set tap_of {}
foreach gate $new_gates {
  lassign [eco_centre $gate] x y
  set source [eco_tree_buffer $x $y [expr {$leaf_arrival - $gate_delay}]]
  set name [string map {. _} [file rootname [$gate getName]]]
  set tap [odb::dbInst_create $block $clock_buffer eco1_clktap_$name]
  set tap_net [odb::dbNet_create $block eco1_clktapnet_$name]
  [$tap findITerm A] connect [[$source findITerm Y] getNet]
  [$tap findITerm Y] connect $tap_net
  [$gate findITerm CLK] connect $tap_net
  $tap setLocation {*}[$source getLocation]
  $tap setPlacementStatus PLACED
  dict set tap_of $gate $tap
  set gclk [[$gate findITerm GCLK] getNet]
  set flops [dict get $gated_flops [string range [$gclk getName] 4 end]]
  set items [lmap flop $flops {list $flop {*}[eco_centre $flop]}]
  set index 0
  foreach group [eco_split $items 8] {
    set name [string map {. _} [file rootname [$gate getName]]]_$index
    set buffer [odb::dbInst_create $block $clock_buffer eco1_clkbuf_$name]
    set net [odb::dbNet_create $block eco1_clknet_$name]
    [$buffer findITerm A] connect $gclk
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach item $group {
      [[lindex $item 0] findITerm CLK] connect $net
      set x [expr {$x + [lindex $item 1]}]
      set y [expr {$y + [lindex $item 2]}]
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend clock_groups [lmap item $group {lindex $item 0}]
    incr index
  }
  $gate swapMaster [$db findMaster [expr {$index > 3 ? "ICGx3_ASAP7_75t_L" : "ICGx2_ASAP7_75t_L"}]]
  puts "ECO: [$gate getName] drives [llength $flops] flops through $index clock buffers"
}
foreach inst $new_flops {
  if {[dict get $clock_of $inst] eq "clk"} {
    lappend clock_groups [list $inst]
  }
}

# SCAN CHAINS

# Each group of flops under one clock buffer joins, as a piece, the chain
# that passes nearest, just ahead of a flop of the clk domain. Among the
# nearest chains the one that has taken the fewest new flops is chosen, so
# that no chain grows much longer than the rest. A synchronizer's stages stay
# together, so no piece goes ahead of one.
proc eco_next_on_chain {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
      return $inst
    }
    if {[regexp {^(BUF|INV|HB)} $master] && [scan_path_only $iterm]} {
      set next [eco_next_on_chain [[$inst findITerm Y] getNet]]
      if {$next ne "NULL"} {
        return $next
      }
    }
  }
  return NULL
}

set chain_of {}
set chain_added {}
for {set index 0} {$index < 16} {incr index} {
  set inst [eco_next_on_chain [[$block findBTerm "scan_in\[$index\]"] getNet]]
  set length 0
  while {$inst ne "NULL" && $length < 5000} {
    dict set chain_of $inst $index
    incr length
    set inst [eco_next_on_chain [[$inst findITerm QN] getNet]]
  }
  dict set chain_added $index 0
}

set targets {}
dict for {inst index} $chain_of {
  set root [scan_stitch_source [[$inst findITerm CLK] getNet] 1]
  if {$root ne "NULL" && [string match *dbBTerm $root] && [$root getName] eq "clk" &&
      ![string match *_sync.* [$inst getName]]} {
    lappend targets [list $inst {*}[eco_centre $inst]]
  }
}

foreach group $clock_groups {
  set x 0
  set y 0
  foreach flop $group {
    lassign [eco_centre $flop] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set nearest [lrange [lsort -integer -index 1 [lmap target $targets {
    list [lindex $target 0] [expr {abs([lindex $target 1] - $x) + abs([lindex $target 2] - $y)}]
  }]] 0 199]
  set chosen [lindex $nearest 0 0]
  foreach candidate $nearest {
    set inst [lindex $candidate 0]
    if {[dict get $chain_added [dict get $chain_of $inst]] < [dict get $chain_added [dict get $chain_of $chosen]]} {
      set chosen $inst
    }
  }
  set index [dict get $chain_of $chosen]
  set si [$chosen findITerm SI]
  set net [$si getNet]
  $si disconnect
  foreach flop $group {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $si connect $net
  dict incr chain_added $index [llength $group]
}
dict for {index added} $chain_added {
  if {$added > 0} {
    puts "ECO: chain $index takes $added new flops"
  }
}

# SCAN ENABLE

# scan_en is constant in both modes, so no repair sees its slew. The new SE
# pins are split by place into groups of at most 16, each behind a new leaf
# buffer on the nearest trunk net, sized as the release's leaves.
set trunks {}
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_1_* [$inst getName]]} {
    lappend trunks $inst
  }
}
if {$trunks eq {}} {
  utl::error FLW 988 "No trunk buffer of the scan_en tree found."
}
set enable_loads {}
foreach inst [concat $new_flops $new_gates] {
  lappend enable_loads [list [$inst findITerm SE] {*}[eco_centre $inst]]
}
set leaf_buffer [$db findMaster BUFx6f_ASAP7_75t_L]
set index 0
foreach group [eco_split $enable_loads 16] {
  set name eco1_scan_en_buffer_$index
  set buffer [odb::dbInst_create $block $leaf_buffer $name]
  set net [odb::dbNet_create $block eco1_scan_en_tree_$index]
  set x 0
  set y 0
  foreach item $group {
    [lindex $item 0] connect $net
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect [[[eco_nearest $trunks $x $y] findITerm Y] getNet]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr index
}
puts "ECO: $index scan_en leaf buffers for [llength $enable_loads] SE pins"

# LEGALIZATION

# The frozen cells are locked while new ones are placed or legalized, and
# take their own status back afterwards.
proc eco_lock {locked} {
  upvar #0 block block start_cells start_cells
  dict for {name status} $start_cells {
    [$block findInst $name] setPlacementStatus [expr {$locked ? "LOCKED" : $status}]
  }
}

proc eco_legalize {} {
  eco_lock 1
  detailed_placement
  eco_lock 0
  check_placement -verbose
}

set new_cells {}
set wanted {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
    dict set wanted $inst [$inst getLocation]
  }
}
eco_legalize
eco_check_frozen "the first legalization"
set moved_most 0
foreach inst $new_cells {
  lassign [dict get $wanted $inst] x y
  lassign [$inst getLocation] legal_x legal_y
  set moved_most [expr {max($moved_most, abs($legal_x - $x) + abs($legal_y - $y))}]
}
global_connect
puts [format "ECO: %d new cells placed, the farthest %.1f um from its wanted place" \
  [llength $new_cells] [expr {$moved_most / 1000.0}]]

# ROUTE

# Every net whose pins changed or moved is routed again, and no other.
proc eco_route {nets_before} {
  upvar #0 block block drc_file drc_file
  set touched 0
  dict for {name pins} [eco_snapshot] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "ECO: $touched nets routed again"
  global_route -end_incremental

  # The router stops a call when its count of violations no longer falls,
  # and a further call goes on from the wires it left.
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $drc_file -verbose 1
    set markers [regexp -all -line {^violation type:} [exec cat $drc_file]]
    puts "ECO: detailed route call $call left $markers violations"
    if {$markers == 0} {
      break
    }
  }
}

# Extracted wires for every mode and corner
proc eco_extract {} {
  upvar #0 spef_file spef_file
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef_file
  }
}

# Worst setup and hold over all scenes, and the count of limit violations
proc eco_status {} {
  set setup 1e9
  set hold 1e9
  foreach scene [sta::scenes] {
    set setup [expr {min($setup, [sta::worst_slack_scene $scene max] * 1e12)}]
    set hold [expr {min($hold, [sta::worst_slack_scene $scene min] * 1e12)}]
  }
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "ECO: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" $setup $hold $limits]
  return [list $setup $hold $limits]
}

set nets_before $eco_nets_start
eco_route $nets_before

# TIMING REPAIR

# The constraints of both modes are read on the extracted wires, as the
# release's ECO stage reads them. Only the new paths are repaired: every
# frozen cell is dont_touch here, so the repair sizes new cells and adds
# buffers, and the margins (setup 25 ps, hold 12 ps) sit below what the
# frozen paths already have in this extraction (setup 41 ps, hold 13 ps).
define_process_corner -ext_model_index 0 X
source [file join [file dirname [info script]] modes.tcl]
eco_extract
lassign [eco_status] setup hold limits
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

set setup_margin 25
set hold_margin 12

# CLOCK BALANCE

# The flops under each new gate are compared with the leaves' mean arrival
# on the extracted wires. A gate that misses it by more than 15 ps, half the
# step between the tree's levels near the gates, has its tap moved to the
# tree net whose arrival makes up the difference.
proc eco_gate_offset {gate} {
  upvar #0 gated_flops gated_flops leaf_arrival leaf_arrival
  set flops [dict get $gated_flops [string range [[[$gate findITerm GCLK] getNet] getName] 4 end]]
  set total 0.0
  foreach flop $flops {
    set total [expr {$total + [eco_arrival [$flop findITerm CLK]]}]
  }
  return [expr {$total / [llength $flops] - $leaf_arrival}]
}

proc eco_balance {} {
  upvar #0 new_gates new_gates tree tree tree_arrival tree_arrival tap_of tap_of leaf_arrival leaf_arrival
  set leaf_arrival [eco_leaf_arrival]
  foreach inst $tree {
    dict set tree_arrival $inst [eco_arrival [$inst findITerm Y]]
  }
  foreach gate $new_gates {
    set offset [eco_gate_offset $gate]
    puts [format "ECO: flops under %s arrive %+.1f ps from the leaves' mean of %.1f ps" \
      [$gate getName] $offset $leaf_arrival]
    if {abs($offset) <= 15} {
      continue
    }
    set tap [dict get $tap_of $gate]
    set input [$tap findITerm A]
    lassign [eco_centre $gate] x y
    lassign [eco_centre $tap] tap_x tap_y
    set wire [expr {0.5e-3 * (abs($tap_x - $x) + abs($tap_y - $y))}]
    set target [expr {[eco_arrival $input] + $wire - $offset}]
    set source [eco_tree_buffer $x $y $target]
    puts [format "ECO: tap of %s moves to %s, arrival %.1f ps for %.1f ps" [$gate getName] [$source getName] \
      [dict get $tree_arrival $source] $target]
    $input disconnect
    $input connect [[$source findITerm Y] getNet]
    $tap setLocation {*}[$source getLocation]
  }
}

# REPAIR ROUNDS

# Each round repairs the new paths with every frozen cell locked and
# dont_touch, legalizes the new cells and routes the nets that changed. The
# first round also balances the new gates. Rerouting moves a repaired path's
# slack by a few ps, so another round follows while setup is under 20 ps or
# hold under 8 ps, three rounds at most.
for {set round 1} {$round <= 3} {incr round} {
  set dont_touch {}
  dict for {name status} $start_cells {
    set inst [$block findInst $name]
    dict set dont_touch $name [$inst isDoNotTouch]
    $inst setDoNotTouch 1
  }
  eco_lock 1
  global_route -start_incremental
  set nets_before [eco_snapshot]
  if {$round == 1} {
    eco_balance
  }

  repair_design
  eco_check_frozen "the design repair"
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing -setup -setup_margin $setup_margin -verbose {*}$::env(ECO_REPAIR_ARGS)
  eco_check_frozen "the setup repair"
  repair_timing -hold -hold_margin $hold_margin -verbose {*}$::env(HOLD_REPAIR_ARGS) {*}$::env(ECO_REPAIR_ARGS)
  eco_check_frozen "the hold repair"
  set_dont_use $::env(HOLD_DELAY_CELLS)
  eco_lock 0
  dict for {name flag} $dont_touch {
    [$block findInst $name] setDoNotTouch $flag
  }

  eco_legalize
  eco_check_frozen "the legalization of round $round"
  eco_route $nets_before
  eco_extract
  lassign [eco_status] setup hold limits
  puts "ECO: repair round $round done"
  if {$setup >= 20 && $hold >= 8 && $limits == 0} {
    break
  }
}

# FILL AND CHECK

filler_placement $::env(FILL_CELLS)
global_connect
eco_check_frozen "the route and fill"
drt::check_drc -output_file $drc_file
set markers [regexp -all -line {^violation type:} [exec cat $drc_file]]
eco_extract
lassign [eco_status] setup hold limits
report_checks -path_delay min -digits 1
puts "ECO: $markers DRC markers after the route"
set leaf_arrival [eco_leaf_arrival]
foreach gate $new_gates {
  puts [format "ECO: flops under %s arrive %+.1f ps from the leaves' mean of %.1f ps" \
    [$gate getName] [eco_gate_offset $gate] $leaf_arrival]
}

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match FILLER* [$inst getName]]} {
    incr added
  }
}
puts "ECO: $added cells added to the frozen layout"
if {$markers > 0} {
  utl::error FLW 989 "The ECO route left $markers DRC markers."
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
