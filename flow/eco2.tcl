source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# ECO2_MAP names another map, for the bad cases.
if {[info exists ::env(ECO2_MAP)] && $::env(ECO2_MAP) ne ""} {
  source $::env(ECO2_MAP)
} else {
  source [file join [file dirname [info script]] eco2_map.tcl]
}

set drc_file $::env(REPORTS_DIR)/5_5_eco2_drc.rpt
set change_file $::env(RESULTS_DIR)/eco2_change.txt

proc eco_stop {message} {
  utl::error FLW 970 "ECO stopped: $message"
}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_stop "run 57 has no cell $name"
  }
  return $inst
}

proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    eco_stop "run 57 has no net $name"
  }
  return $net
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pins of every signal net, for the list of nets whose pins change
proc eco_snapshot {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $nets
}

# CELLS AND FILL

# Every cell keeps its master, place and orientation, fill included.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc eco_check_cells {step} {
  upvar #0 start_cells start_cells
  set block [ord::get_db_block]
  if {[llength [$block getInsts]] != [dict size $start_cells]} {
    eco_stop "after $step the layout has [llength [$block getInsts]] cells, run 57 [dict size $start_cells]"
  }
  dict for {name place} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      eco_stop "after $step $name is gone"
    }
    if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $place} {
      eco_stop "after $step $name moved or changed ($place)"
    }
  }
}
puts "ECO: [dict size $start_cells] cells in run 57, fill included"

# SPARE CELLS

# A spare is free when every input sits on its group's tie net and no output
# drives a net; a spare flop is free when its D sits on the tie net.
proc eco_group_tie {inst} {
  if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
    eco_stop "[$inst getName] is not a spare cell"
  }
  set tie [eco_find_inst ${group}_tie]
  set net [[$tie findITerm L] getNet]
  if {$net eq "NULL"} {
    eco_stop "${group}_tie drives no net"
  }
  return $net
}

proc eco_check_free {inst} {
  set tie [eco_group_tie $inst]
  set flop [string match SDF* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$flop} {
      if {$pin eq "D" && [$iterm getNet] ne $tie} {
        eco_stop "spare flop [$inst getName] is in use: D is not on its group's tie"
      }
    } elseif {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        eco_stop "spare [$inst getName] is in use: $pin drives [[$iterm getNet] getName]"
      }
    } elseif {[$iterm getNet] ne $tie} {
      eco_stop "spare [$inst getName] is in use: $pin is not on its group's tie"
    }
  }
}

# An unused input is tied to the value that leaves the used function alone.
# The tie is low, so it may sit only where a low has no effect: an input of
# an OR or NOR, an OAI input whose partner is used, or both inputs of an AOI
# pair that is left out.
proc eco_check_tie {inst pins} {
  set master [[$inst getMaster] getName]
  set lows [lmap {pin signal} $pins {expr {$signal eq "low" ? $pin : [continue]}}]
  foreach pin $lows {
    switch -glob -- $master {
      OR2* - NOR2* {}
      OAI22* {
        set partner [string map {1 2 2 1} $pin]
        if {$partner in $lows} {
          eco_stop "[$inst getName]: $pin and $partner both low make the OAI pair force its output"
        }
      }
      AOI22* {
        set partner [string map {1 2 2 1} $pin]
        if {$partner ni $lows} {
          eco_stop "[$inst getName]: $pin low with $partner used forces the AOI pair off"
        }
      }
      default {
        eco_stop "[$inst getName]: a low on $pin of $master changes its function"
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && ![$iterm isOutputSignal]} {
      set pin [[$iterm getMTerm] getName]
      if {![string match SDF* $master] && ![dict exists $pins $pin]} {
        eco_stop "[$inst getName]: input $pin has no signal in the map"
      }
    }
  }
}

# BUFFER TREES

# The net of a signal's buffer tree, from its root down through buffers,
# that lies nearest a point. A clock net is never tapped.
proc eco_tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {$queue ne {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && $out ni $nets} {
          lappend nets $out
          lappend queue $out
        }
      }
    }
  }
  return $nets
}

proc eco_net_distance {net x y {skip NULL}} {
  set best ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip} {
      continue
    }
    lassign [eco_centre [$iterm getInst]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc eco_check_not_clock {net} {
  if {[$net getSigType] eq "CLOCK"} {
    eco_stop "[$net getName] is a clock net"
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GCLK}} {
      eco_stop "[$net getName] drives a clock pin"
    }
  }
}

proc eco_tap {root inst} {
  lassign [eco_centre $inst] x y
  set best NULL
  set best_distance ""
  foreach net [eco_tree_nets [eco_find_net $root]] {
    set distance [eco_net_distance $net $x $y]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  eco_check_not_clock $best
  return $best
}

# SIGNALS

proc eco_signal {signal inst} {
  upvar #0 new_nets new_nets
  switch -glob -- $signal {
    net:* {
      set net [eco_find_net [string range $signal 4 end]]
      eco_check_not_clock $net
      return $net
    }
    tap:* {
      return [eco_tap [string range $signal 4 end] $inst]
    }
    chain:* {
      set flop [eco_find_inst [string range $signal 6 end]]
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        eco_stop "[$flop getName]/QN drives no net"
      }
      return $net
    }
    new:* {
      set name eco2_[string range $signal 4 end]
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        lappend new_nets $name
      }
      return $net
    }
    low {
      return [eco_group_tie $inst]
    }
    default {
      eco_stop "signal $signal on [$inst getName] is not understood"
    }
  }
}

# APPLY

global_route -start_incremental
set nets_before [eco_snapshot]
set new_nets {}
set drivers {}
set mapping {}

# A used spare leaves dont_touch; its group's tie net keeps it once the
# spare's pins are off it.
set tie_nets {}
foreach item $eco_map {
  lassign $item name function pins
  set inst [eco_find_inst $name]
  eco_check_free $inst
  eco_check_tie $inst $pins
  $inst setDoNotTouch 0
  set tie [eco_group_tie $inst]
  if {[$tie isDoNotTouch]} {
    $tie setDoNotTouch 0
    lappend tie_nets $tie
  }
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      eco_stop "$name has no pin $pin"
    }
    if {$signal eq "low"} {
      continue
    }
    set net [eco_signal $signal $inst]
    if {[$iterm isOutputSignal]} {
      if {![string match new:* $signal] || [dict exists $drivers [$net getName]]} {
        eco_stop "$name/$pin may drive only a net of the change that nothing else drives ($signal)"
      }
      dict set drivers [$net getName] $name/$pin
    }
    $iterm disconnect
    $iterm connect $net
    lappend mapping [list $name $function $pin $net]
  }
}

foreach tie [lsort -unique $tie_nets] {
  $tie setDoNotTouch 1
}

foreach item $eco_moves {
  lassign $item name pin signal
  set inst [eco_find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_stop "$name has no connected pin $pin"
  }
  set old [[$iterm getNet] getName]
  set net [eco_signal $signal $inst]
  $iterm disconnect
  $iterm connect $net
  lappend mapping [list $name "moved from $old" $pin $net]
}

foreach name $new_nets {
  if {![dict exists $drivers $name]} {
    eco_stop "$name has no driver in the map"
  }
  if {[llength [[$block findNet $name] getITerms]] < 2} {
    eco_stop "$name drives nothing"
  }
}
eco_check_cells "the connections"

# ROUTE

# Every net whose pins changed loses its wires and is routed again; the
# rest keep theirs.
set changed {}
dict for {name pins} [eco_snapshot] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend changed $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "ECO: [llength $changed] nets with changed pins, [llength $new_nets] of them new"
global_route -end_incremental

for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $drc_file -verbose 1
  set markers [regexp -all -line {^violation type:} [exec cat $drc_file]]
  puts "ECO: detailed route call $call left $markers violations"
  if {$markers == 0} {
    break
  }
}
eco_check_cells "the route"
global_connect

# RECORD

set out [open $change_file w]
puts $out "# Written by flow/eco2.tcl on run 57's final database."
puts $out "# map: cell function pin net, and the distance in um to the net's nearest other pin"
foreach item $mapping {
  lassign $item name function pin net
  lassign [eco_centre [$block findInst $name]] x y
  set distance [eco_net_distance $net $x $y [$block findInst $name]]
  puts $out [format "map %s {%s} %s %s %.1f" $name $function $pin [$net getName] [expr {$distance / double($dbu)}]]
}
foreach name [lsort $changed] {
  puts $out "net $name"
}
close $out

drt::check_drc -output_file $drc_file
set markers [regexp -all -line {^violation type:} [exec cat $drc_file]]
puts "ECO: $markers DRC markers after the route"
if {$markers > 0} {
  eco_stop "the route left $markers DRC markers"
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
