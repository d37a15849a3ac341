set block [ord::get_db_block]
set hook_dir [file dirname [info script]]
source [file join $hook_dir clock_stats.tcl]
source [file join $hook_dir hold_causes.tcl]
set ::clock_report $::env(REPORTS_DIR)/4_clock_tree.rpt
set ::hold_report $::env(REPORTS_DIR)/4_hold_causes.rpt
file delete $::clock_report $::hold_report

# The tree as the builder left it, before the SRAMs hang on it
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_arrival_stats "the builder's tree" $::clock_report

# MACRO CLOCK PINS

# Each SRAM gets a strong buffer of its own under its pin edge, fed one level
# above the nearest ungated leaf, because the clock pins sit at the far end
# of the pin edge and carry more load than a register cluster. The SRAM is
# then clocked with the registers around it.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_ungated {net root} {
  while {$net ne "NULL"} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  set driver [clock_driver $net]
  if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0 && [clock_ungated $net $::clock_root_net]} {
    lappend leaves $driver
  }
}
if {$leaves eq {}} {
  utl::error FLW 941 "No leaf of the register tree found for the SRAM clock pins."
}

set dbu [$block getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macros {}
set branches {}
foreach entry $::clock_macro_pins {
  lassign $entry inst_name pin_name
  dict lappend macros $inst_name $pin_name
}
dict for {inst_name pin_names} $macros {
  set inst [$block findInst $inst_name]
  set pin_box [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest NULL
  set nearest_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set branch [[$nearest findITerm A] getNet]
  set parent [clock_driver $branch]
  if {$parent ne "NULL" && [regexp {^BUF} [[$parent getMaster] getName]]} {
    set branch [[$parent findITerm A] getNet]
  }

  # The buffer goes beside the macro's pin edge on the side that faces the
  # logic, past the halo, and legalization finds its row: under a macro in
  # the north half of the core, over one in the south half.
  set name "[string map {. _} $inst_name]_clock"
  set buffer [odb::dbInst_create $block $macro_buffer ${name}_buffer]
  set leaf_net [odb::dbNet_create $block $name]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $leaf_net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $leaf_net
  }
  set macro_box [$inst getBBox]
  set core [$block getCoreArea]
  if {([$macro_box yMin] + [$macro_box yMax]) / 2 > ([$core yMin] + [$core yMax]) / 2} {
    $buffer setLocation $pin_x [expr {[$macro_box yMin] - round(3.0 * $dbu)}]
  } else {
    $buffer setLocation $pin_x [expr {[$macro_box yMax] + round(3.0 * $dbu)}]
  }
  $buffer setPlacementStatus PLACED
  dict set branches [$branch getName] $branch
  puts "Clock repair: $inst_name on $name, branch [$branch getName]"
}

estimate_parasitics -placement
clock_arrival_stats "the SRAM clock buffers added" $::clock_report

# MACRO CLOCK GATES

# A gated macro gets release 1.0's buffer, fed and placed in the same way,
# and its two gates side by side beside it, behind the buffer. Hung on the
# branch itself, each macro's two ICGx8DC inputs (11.5 fF against the
# buffer's 2.3) slowed the branches enough to spread the registers' clock
# arrivals from 19 to 60 ps. Each gate is resized for its pin and wire,
# because the netlist's ICGx1 would give about 360 ps of transition there.
if {$::clock_macro_gates ne {}} {
  set gate_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE_CELL)]
  if {$gate_master eq "NULL"} {
    utl::error FLW 943 "MACRO_CLOCK_GATE_CELL $::env(MACRO_CLOCK_GATE_CELL) is not a cell of the library."
  }
  set gated_macros {}
  foreach entry [lsort -index 2 $::clock_macro_gates] {
    lassign $entry gate_name inst_name pin_name
    dict lappend gated_macros $inst_name $gate_name $pin_name
  }
  dict for {inst_name gates} $gated_macros {
    set inst [$block findInst $inst_name]
    set pin_box [[$inst findITerm [lindex $gates 1]] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set nearest NULL
    set nearest_distance 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "NULL" || $distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    set branch [[$nearest findITerm A] getNet]
    set parent [clock_driver $branch]
    if {$parent ne "NULL" && [regexp {^BUF} [[$parent getMaster] getName]]} {
      set branch [[$parent findITerm A] getNet]
    }

    # The histogram banks launch on rclk and capture on wclk around the
    # count loop. Where the settings name the count registers' gate in
    # MACRO_CLOCK_HISTOGRAM_FEED, a bank's buffer hangs on the net that
    # feeds that gate's clock pin, so that both ends of the loop share it.
    if {[info exists ::env(MACRO_CLOCK_HISTOGRAM_FEED)] && $::env(MACRO_CLOCK_HISTOGRAM_FEED) ne ""
        && [string match *u_hist_bank* $inst_name]} {
      set feed_gate [$block findInst $::env(MACRO_CLOCK_HISTOGRAM_FEED)]
      if {$feed_gate eq "NULL" || [$feed_gate findITerm CLK] eq "NULL" || [[$feed_gate findITerm CLK] getNet] eq "NULL"} {
        utl::error FLW 964 "MACRO_CLOCK_HISTOGRAM_FEED $::env(MACRO_CLOCK_HISTOGRAM_FEED) is not a clocked gate."
      }
      set branch [[$feed_gate findITerm CLK] getNet]
    }

    set name "[string map {. _} $inst_name]_clock"
    set buffer [odb::dbInst_create $block $macro_buffer ${name}_buffer]
    set gate_net [odb::dbNet_create $block $name]
    $gate_net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $gate_net

    set macro_box [$inst getBBox]
    set core [$block getCoreArea]
    if {([$macro_box yMin] + [$macro_box yMax]) / 2 > ([$core yMin] + [$core yMax]) / 2} {
      set row_y [expr {[$macro_box yMin] - round(3.0 * $dbu)}]
    } else {
      set row_y [expr {[$macro_box yMax] + round(3.0 * $dbu)}]
    }
    $buffer setLocation $pin_x $row_y
    $buffer setPlacementStatus PLACED
    set gate_x [expr {$pin_x + [$macro_buffer getWidth]}]
    foreach {gate_name pin_name} $gates {
      set gate [$block findInst $gate_name]
      $gate swapMaster $gate_master
      [$gate findITerm CLK] connect $gate_net
      [[$gate findITerm GCLK] getNet] setSigType CLOCK
      $gate setLocation $gate_x $row_y
      $gate setPlacementStatus PLACED
      set gate_x [expr {$gate_x + [$gate_master getWidth]}]
      puts "Clock repair: $inst_name/$pin_name on $gate_name ([$gate_master getName]) behind $name, branch [$branch getName]"
    }
    dict set branches [$branch getName] $branch
  }
  estimate_parasitics -placement
  clock_arrival_stats "the SRAM clock gates placed" $::clock_report
}

# BRANCH DRIVERS

# The SRAM buffers and their wires load the branch that they hang on, which
# made the registers under a BUFx3 branch 60 ps late. A branch driver weaker
# than the SRAM buffer takes its cell, which keeps those registers within a
# few ps of the others.
dict for {branch_name branch} $branches {
  set driver [clock_driver $branch]
  if {$driver ne "NULL" && [regexp {^BUFx([0-9]+)} [[$driver getMaster] getName] -> drive] \
      && $drive < 12} {
    puts "Clock repair: [$driver getName] on $branch_name from [[$driver getMaster] getName] to [$macro_buffer getName]"
    $driver swapMaster $macro_buffer
  }
}
global_connect

# SCAN CHAINS

source [file join $hook_dir scan_common.tcl]
source [file join $hook_dir scan_restitch.tcl]

# CONSTRAINTS AFTER THE TREE

# The constraints are read again with the tree in place, so that port delays
# count from the registers' mean clock arrival.
source [file join $hook_dir modes.tcl]
estimate_parasitics -placement
clock_arrival_stats "the branch drivers swapped" $::clock_report

# The chains' new wires run up to the whole width from a scan pin.
repair_design_helper
detailed_placement
estimate_parasitics -placement
hold_causes "the tree, before repair" $::hold_report


# TEST CONTROLS

# test_mode and scan_en are constant in both modes, so no repair sees the
# slews of their buffer trees. The setup repair once sized a buffer on
# test_mode's wire down to a delay cell, which sign-off read at 387 ps, so
# the trees' cells keep their size. Their nets stay open to the slew repair.
foreach port {test_mode scan_en} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
}

# TIMING REPAIR

if {[info exists ::env(MACRO_INPUT_BRANCHES)] && $::env(MACRO_INPUT_BRANCHES) ne ""} {
  source [file join $hook_dir macro_inputs.tcl]
}
source [file join $hook_dir loop_target.tcl]

# The setup repair pads hold as well, so the delay cells are freed for both.
unset_dont_use $::env(HOLD_DELAY_CELLS)
loop_target on
repair_timing_helper -setup
loop_target off
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $::env(HOLD_DELAY_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
clock_arrival_stats "timing repaired and legalized" $::clock_report
hold_causes "the tree, after repair" $::hold_report
estimate_parasitics -placement
