set def_file $::env(RESULTS_DIR)/3_place.odb.def
if {[info exists ::env(CHECK_FLOORPLAN_DEF)]} {
  set def_file $::env(CHECK_FLOORPLAN_DEF)
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc report_item {name passed detail} {
  upvar failures failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Driver behind buffers, inverters and optionally clock gates
proc source_of {net through_gates} {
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
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return $driver
    }
  }
  return NULL
}

# SI pin behind buffers and inverters
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set found [scan_load [$pin getNet]]
          if {$found ne "NULL"} {
            return $found
          }
        }
      }
    }
  }
  return NULL
}

# Ports behind buffers and inverters
proc port_loads {net} {
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend ports {*}[port_loads $output]
      }
    }
  }
  return $ports
}

# UTILIZATION

# Cells other than taps, plus macros, over the core. The floorplan is sized for
# 54%, and placement buffers may add a little.
set target 54.0
set tolerance 3.0
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
report_item "utilization" [expr {abs($utilization - $target) <= $tolerance}] \
  [format "%.1f%% of a %.3f x %.3f um core, target %.0f%%" $utilization \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $target]

set aspect [expr {double([$core dx]) / [$core dy]}]
report_item "aspect" [expr {$aspect >= 3.5 && $aspect <= 4.5}] [format "core %.2f:1 east-west, target 4:1" $aspect]

# MACRO ROW

# The two histogram banks come first from the west, then LUT banks 0 to 7, in
# pairs of MY then R0 and in one row flush with the north edge of the core.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list $inst [[$inst getBBox] xMin]]
  }
}
set macros [lmap entry [lsort -integer -index 1 $macros] {lindex $entry 0}]
set expected {u_hist_bank0 u_hist_bank1 u_lut_bank0 u_lut_bank1 u_lut_bank2 u_lut_bank3 u_lut_bank4 u_lut_bank5 u_lut_bank6 u_lut_bank7}
report_item "macro count" [expr {[llength $macros] == 10}] "[llength $macros] macros"

# Mean x of the signal pin shapes
proc signal_pin_x {inst} {
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      set rect [lindex $shape 1]
      incr sum [expr {([$rect xMin] + [$rect xMax]) / 2}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

set position 0
foreach inst $macros {
  set faults {}
  set name [$inst getName]
  if {![string match "*[lindex $expected $position]*" $name]} {
    lappend faults "expected [lindex $expected $position] here"
  }
  set orient [expr {$position % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $orient} {
    lappend faults "orientation [$inst getOrient], expected $orient"
  }
  if {[[$inst getBBox] yMax] != [$core yMax]} {
    lappend faults "not flush with the north edge"
  }
  set pin_x [signal_pin_x $inst]
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$pin_x eq "" || ($position % 2 == 0 && $pin_x < $middle) || ($position % 2 == 1 && $pin_x > $middle)} {
    lappend faults "pins do not face the channel"
  }
  report_item "macro $name" [expr {$faults eq {}}] \
    [expr {$faults eq {} ? "position $position, [$inst getOrient]" : [join $faults ", "]}]
  incr position
}

set narrow {}
for {set pair 0} {$pair + 1 < [llength $macros]} {incr pair 2} {
  set west [[lindex $macros $pair] getBBox]
  set east [[lindex $macros [expr {$pair + 1}]] getBBox]
  set width [expr {double([$east xMin] - [$west xMax]) / $dbu}]
  if {$width < 9.0 || $width > 12.0} {
    lappend narrow [format "pair %d %.2f um" [expr {$pair / 2}] $width]
  }
}
report_item "channel width" [expr {$narrow eq {} && [llength $macros] > 0}] \
  [expr {$narrow eq {} ? "every pair 9 to 12 um apart" : [join $narrow ", "]}]

# KEEP-OUTS

# Every macro keeps 2 um free to the south, the row keeps 2 um at both ends,
# and each pin edge has a halo into the channel.
set halo_faults {}
set position 0
set last [expr {[llength $macros] - 1}]
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend halo_faults "[$inst getName] none"
  } else {
    set wanted [list yMin [expr {round(2.0 * $dbu)}]]
    if {$position % 2 == 0} {
      lappend wanted xMax 1
    } else {
      lappend wanted xMin 1
    }
    if {$position == 0} {
      lappend wanted xMin [expr {round(2.0 * $dbu)}]
    }
    if {$position == $last} {
      lappend wanted xMax [expr {round(2.0 * $dbu)}]
    }
    foreach {side least} $wanted {
      if {[$halo $side] < $least} {
        lappend halo_faults "[$inst getName] $side [expr {double([$halo $side]) / $dbu}] um"
      }
    }
  }
  incr position
}
report_item "halos" [expr {$halo_faults eq {} && [llength $macros] > 0}] \
  [expr {$halo_faults eq {} ? "[llength $macros] macros with their halos" : [join [lrange $halo_faults 0 5] ", "]}]

set hard {}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } else {
    lappend hard [$blockage getBBox]
  }
}
set covered 0
for {set pair 0} {$pair + 1 < [llength $macros]} {incr pair 2} {
  set west [[lindex $macros $pair] getBBox]
  set east [[lindex $macros [expr {$pair + 1}]] getBBox]
  foreach box $hard {
    if {[$box xMin] <= [$west xMax] && [$box xMax] >= [$east xMin] && [$box yMin] <= [$west yMin]} {
      incr covered
      break
    }
  }
}
set pairs [expr {[llength $macros] / 2}]
report_item "channels" [expr {$covered == $pairs && $pairs > 0}] "$covered of $pairs channels under a placement blockage"
report_item "channel mouths" [expr {$soft >= $pairs && $pairs > 0}] "$soft soft blockages"

set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set pair 0} {$pair + 1 < [llength $macros]} {incr pair 2} {
    set west [[lindex $macros $pair] getBBox]
    set east [[lindex $macros [expr {$pair + 1}]] getBBox]
    if {[$box xMin] < [$east xMin] && [$box xMax] > [$west xMax] && [$box yMax] > [$west yMin]} {
      incr rows_inside
    }
  }
}
report_item "channel rows" [expr {$rows_inside == 0}] "$rows_inside rows inside channels"

set keep_outs [lmap box $hard {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend keep_outs [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend intruders [$inst getName]
      break
    }
  }
}
report_item "keep-outs" [expr {$intruders eq {}}] \
  [string trim "[llength $intruders] cells in halos or placement blockages [lrange $intruders 0 4]"]

# PINS

# Writer ports and scan outputs leave on the east edge, every other port on the
# west edge, and clk sits in the middle of the west edge.
set die [$block getDieArea]
set misplaced {}
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge [expr {[regexp {^(m_axis_|scan_out)} $name] ? "east" : "west"}]
  set pin [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend misplaced "$name unplaced"
    continue
  }
  incr placed
  if {$edge eq "west" && [$pin xMin] != [$die xMin]} {
    lappend misplaced "$name off the west edge"
  }
  if {$edge eq "east" && [$pin xMax] != [$die xMax]} {
    lappend misplaced "$name off the east edge"
  }
  if {$name eq "clk" && abs(([$pin yMin] + [$pin yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2) > 2 * $dbu} {
    lappend misplaced "clk away from the middle of the west edge"
  }
}
report_item "pins" [expr {$misplaced eq {} && $placed > 0}] \
  [expr {$misplaced eq {} ? "$placed pins on their edges" : [join [lrange $misplaced 0 9] ", "]}]

# Signal pins lie on the signal layers, supply pins on M9 alone.
set signal_layers {M2 M3 M4 M5 M6 M7}
set layer_faults {}
set supply_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        incr supply_pins
        if {$layer ne "M9"} {
          lappend layer_faults "[$bterm getName] on $layer"
        }
      } elseif {$layer ni $signal_layers} {
        lappend layer_faults "[$bterm getName] on $layer"
      }
    }
  }
}
report_item "pin layers" [expr {$layer_faults eq {} && $supply_pins > 0}] \
  [expr {$layer_faults eq {} ? "signal pins on M2 to M7, $supply_pins supply pin shapes on M9" : [join [lrange $layer_faults 0 9] ", "]}]

# SCAN CHAINS

# Each chain runs from scan_in[i] over SI and QN to scan_out[i]. Only the reset
# synchronizer stages, whose D comes from a raw reset or from a first stage, may
# stay off the chains.
set on_chain {}
set chains 0
set chain_faults {}
set index 0
while {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set net [$scan_in getNet]
  set length 0
  set last NULL
  while {$net ne "NULL" && [set si [scan_load $net]] ne "NULL"} {
    set last [$si getInst]
    if {[dict exists $on_chain $last]} {
      lappend chain_faults "[$last getName] twice"
      break
    }
    dict set on_chain $last $index
    dict set chain_position $last $length
    incr length
    set net [[$last findITerm QN] getNet]
  }
  if {$net eq "NULL" || "scan_out\[$index\]" ni [port_loads $net] || $length == 0} {
    lappend chain_faults "chain $index does not reach scan_out\[$index\]"
  } else {
    incr chains
    dict set chain_ends $index $last
  }
  incr index
}
report_item "chain count" [expr {$chains == 16 && $chain_faults eq {}}] \
  [expr {$chain_faults eq {} ? "$chains chains" : "$chains chains, [join [lrange $chain_faults 0 4] {, }]"}]

set clocks {}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend flops $inst
    set root [source_of [[$inst findITerm CLK] getNet] 1]
    dict set clocks $inst [expr {$root eq "NULL" ? "" : [$root getName]}]
  }
}

set reset_first {}
foreach inst $flops {
  set source [source_of [[$inst findITerm D] getNet] 0]
  if {[string match *dbBTerm $source] && [$source getName] in {rst_n presetn}} {
    dict set reset_first $inst 1
  }
}
set off_chain {}
foreach inst $flops {
  if {[dict exists $on_chain $inst] || [dict exists $reset_first $inst]} {
    continue
  }
  set source [source_of [[$inst findITerm D] getNet] 0]
  if {[string match *dbITerm $source] && [dict exists $reset_first [$source getInst]]} {
    continue
  }
  lappend off_chain [$inst getName]
}
report_item "flops on chains" [expr {$off_chain eq {} && [dict size $on_chain] > 0}] \
  [string trim "[dict size $on_chain] on chains, [llength $off_chain] other flops off them [lrange $off_chain 0 4]"]

# A synchronizer is a pair of flops on one clock whose first stage drives only
# the second and takes its D from logic that starts on another clock. A chain
# end must be neither stage.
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

# Functional loads of QN behind buffers and inverters, scan path and ports
# left out
proc data_loads {inst clocks} {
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
      if {[dict exists $clocks $load] && [[$iterm getMTerm] getName] eq "D"} {
        lappend loads $load
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$load getMaster] getName]]} {
        lappend nets [[$load getFirstOutput] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

set bad_ends {}
dict for {index inst} [expr {[info exists chain_ends] ? $chain_ends : {}}] {
  set clock [dict get $clocks $inst]
  set loads [data_loads $inst $clocks]
  set first_stage [expr {[llength $loads] == 1 && [dict exists $clocks [lindex $loads 0]] && [dict get $clocks [lindex $loads 0]] eq $clock && [crosses_clock $inst $clocks]}]
  set second_stage 0
  set source [source_of [[$inst findITerm D] getNet] 0]
  if {[string match *dbITerm $source] && [dict exists $clocks [$source getInst]]} {
    set first [$source getInst]
    set second_stage [expr {[dict get $clocks $first] eq $clock && [data_loads $first $clocks] eq [list $inst] && [crosses_clock $first $clocks]}]
  }
  if {$first_stage || $second_stage} {
    lappend bad_ends "chain $index ends on [$inst getName]"
  }
}
report_item "chain ends" [expr {$bad_ends eq {} && $chains > 0}] \
  [expr {$bad_ends eq {} ? "no chain ends on a synchronizer" : [join $bad_ends ", "]}]

set split {}
set synchronizers 0
dict for {inst index} $on_chain {
  set loads [data_loads $inst $clocks]
  if {[llength $loads] != 1 || ![dict exists $clocks [lindex $loads 0]]} {
    continue
  }
  set second [lindex $loads 0]
  if {[dict get $clocks $second] ne [dict get $clocks $inst] || ![crosses_clock $inst $clocks]} {
    continue
  }
  incr synchronizers
  if {![dict exists $on_chain $second] || [dict get $on_chain $second] != $index ||
      abs([dict get $chain_position $second] - [dict get $chain_position $inst]) != 1} {
    lappend split "[$inst getName] and [$second getName]"
  }
}
report_item "synchronizers" [expr {$split eq {}}] \
  [expr {$split eq {} ? "$synchronizers synchronizers with their stages adjacent" : "stages apart: [join [lrange $split 0 4] {, }]"}]

# One chain holds the pclk flops, the others clk flops alone.
set chain_clocks {}
dict for {inst index} $on_chain {
  dict set chain_clocks $index [dict get $clocks $inst] 1
}
set mixed {}
set apb_chains 0
dict for {index clock_set} $chain_clocks {
  if {[dict size $clock_set] != 1} {
    lappend mixed "chain $index on [dict keys $clock_set]"
  } elseif {[dict keys $clock_set] eq "pclk"} {
    incr apb_chains
  }
}
report_item "chain clocks" [expr {$mixed eq {} && $apb_chains == 1}] \
  [expr {$mixed eq {} ? "$apb_chains chain on pclk, the others on clk" : [join $mixed ", "]}]

# ROUTING LAYERS

# Signal wires run on M2 to M7, and the clock may start higher. M1 holds only
# the cell pins and rails, and M8 and M9 the power grid.
set low $::env(MIN_ROUTING_LAYER)
set high $::env(MAX_ROUTING_LAYER)
set clock_low $::env(MIN_CLK_ROUTING_LAYER)
report_item "routing layers" [expr {$low eq "M2" && $high eq "M7" && $clock_low in $signal_layers}] \
  "signals on $low to $high, clock from $clock_low, required M2 to M7"

# RESULT

if {$failures} {
  puts "Floorplan check: $failures items failed"
  exit 1
}
puts "Floorplan check: all items passed"
