source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set block [ord::get_db_block]
set spef_file $::env(RESULTS_DIR)/5_4_eco.spef
set drc_file $::env(REPORTS_DIR)/5_4_eco_drc.rpt

# The port budgets count from a register near the mean clock arrival, which
# the constraints pick as they are read. They are read here on extracted
# wires, as sign-off reads them. Read before the extraction, they picked a
# register 5.6 ps early at FF, and the input ports' hold read that much
# better than at sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_file
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}
source [file join [file dirname [info script]] modes.tcl]

# Extracted wires for every mode and corner
proc eco_extract {spef_file} {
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

# Masters, places and pins of every cell, and the pins of every net
proc eco_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    dict set nets [$net getName] $pins
  }
  return [list $cells $nets]
}

# EXTRACTED TIMING

# Sign-off has read hold up to 3 ps worse than this extraction, at SRAM
# inputs and input ports, so the ECO aims at 13.5 ps of hold for 10 at
# sign-off. Setup is taken to 50 ps, a little over what the frozen RTL
# reached at sign-off, because the multiplier products end the layout below
# that.
set setup_margin 50
set hold_margin 13.5
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $spef_file
}

# Settings that only the compact strip's second layout gives. With
# ECO_LOOP_TARGET the count registers keep the loop's setup target through
# the setup and hold repairs here, as through the tree's and the global
# route's. With ECO_HOLD_SETUP_MARGIN the hold repair keeps that setup margin.
# ECO_MACRO_HOLD_UNCERTAINTY is the hold uncertainty, in ps, at the SRAM clock
# pins behind gates during the hold repair: the clock's 10 ps with the gap
# by which sign-off reads hold worse than this extraction at those pins.
source [file join [file dirname [info script]] loop_target.tcl]
proc eco_setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
proc eco_loop_target {state} {
  if {[eco_setting ECO_LOOP_TARGET] ne ""} {
    loop_target $state
  }
}
proc eco_macro_hold {state} {
  set uncertainty [eco_setting ECO_MACRO_HOLD_UNCERTAINTY]
  if {$uncertainty eq ""} {
    return
  }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  if {$pins eq {}} {
    utl::error FLW 962 "ECO_MACRO_HOLD_UNCERTAINTY is set but no SRAM clock pin is behind a gate."
  }
  if {$state eq "on"} {
    set_clock_uncertainty -hold $uncertainty $pins
    puts "ECO: [llength $pins] gated SRAM clock pins at $uncertainty ps of hold uncertainty"
  } else {
    unset_clock_uncertainty -hold $pins
  }
}
# ECO_PIXEL_HOLD_UNCERTAINTY does the same at the pixel input's register
# clock pins, whose sign-off hold read up to 5.3 ps under this extraction's
# on run 81.
proc eco_pixel_hold {state} {
  set uncertainty [eco_setting ECO_PIXEL_HOLD_UNCERTAINTY]
  if {$uncertainty eq ""} {
    return
  }
  set pins [get_pins -quiet -of_objects [get_cells -quiet u_pixel_input.*] -filter "is_register_clock==1"]
  if {$pins eq {}} {
    utl::error FLW 963 "ECO_PIXEL_HOLD_UNCERTAINTY is set but the pixel input has no register."
  }
  # With ECO_PIXEL_HOLD_CONE, every register whose D cone starts at a pixel
  # input port takes it too, such as the frame tags behind s_axis_pix_tuser.
  if {[eco_setting ECO_PIXEL_HOLD_CONE] ne ""} {
    set ends [get_fanout -from [get_ports s_axis_pix_*] -endpoints_only -flat]
    set cells [get_cells -quiet -of_objects $ends -filter "is_hierarchical==0"]
    set cone [get_pins -quiet -of_objects $cells -filter "is_register_clock==1"]
    set cone [lmap pin $cone {
      if {[string match *.u_macro/* [get_full_name $pin]]} continue
      set pin
    }]
    set pins [lsort -unique [concat $pins $cone]]
  }
  if {$state eq "on"} {
    set_clock_uncertainty -hold $uncertainty $pins
    puts "ECO: [llength $pins] pixel input clock pins at $uncertainty ps of hold uncertainty"
  } else {
    unset_clock_uncertainty -hold $pins
  }
}
set hold_setup_args {}
if {[eco_setting ECO_HOLD_SETUP_MARGIN] ne ""} {
  set hold_setup_args [list -setup_margin [eco_setting ECO_HOLD_SETUP_MARGIN]]
}

lassign [eco_status] setup hold limits

if {$setup >= $setup_margin && $hold >= $hold_margin && $limits == 0 && [eco_setting ECO_RECOVERY_MARGIN] eq ""} {
  puts "ECO: nothing to repair"
  write_db $::env(RESULTS_DIR)/5_route.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# REPAIR

# Fillers come out first, so that new and resized cells find room. Cells move
# only where the repair puts new ones, and the wires of every net whose pins
# changed or moved are routed again.
set ::eco_flow_dir [file dirname [info script]]
proc eco_round {recover} {
  global block setup_margin hold_margin hold_setup_args drc_file
  remove_fillers
  lassign [eco_snapshot $block] cells_before nets_before

  global_route -start_incremental
  repair_design
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  eco_loop_target on
  repair_timing -setup -setup_margin $setup_margin -verbose

  # With ECO_RECOVERY_MARGIN, cells whose paths keep that setup margin are
  # sized down before the hold repair (flow/power_recovery.tcl). The margin
  # stands a little over the setup repair's, because the changed cells' nets
  # are routed again below.
  if {$recover && [eco_setting ECO_RECOVERY_MARGIN] ne ""} {
    source [file join $::eco_flow_dir power_recovery.tcl]
    set ::recovery_changes [power_recovery [eco_setting ECO_RECOVERY_MARGIN] [eco_setting ECO_RECOVERY_SLEW] 4]
    eco_status
  }

  # The hold repair can put a delay cell in front of a long net to several
  # macro pins, over the slew limit, after the design repair has run. The
  # design repair then runs again, only where that left a violation, with a
  # margin, because the routed wire reads slower than this estimate (322 ps
  # against the 320 ps limit on one delay cell of the compact strip). Sizing
  # those cells up for slew takes their delay back, so where the settings give
  # ECO_HOLD_ROUNDS the hold repair runs again after it, up to that many times.
  set hold_rounds [expr {[eco_setting ECO_HOLD_ROUNDS] eq "" ? 1 : [eco_setting ECO_HOLD_ROUNDS]}]
  for {set round 1} {$round <= $hold_rounds} {incr round} {
    eco_macro_hold on
    eco_pixel_hold on
    repair_timing -hold -hold_margin $hold_margin -verbose {*}$hold_setup_args {*}$::env(HOLD_REPAIR_ARGS)
    eco_macro_hold off
    eco_pixel_hold off
    if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] == 0} {
      break
    }
    puts "ECO: slew or capacitance violations after the hold repair"
    set_dont_use $::env(HOLD_DELAY_CELLS)
    repair_design -slew_margin 10 -cap_margin 10
    unset_dont_use $::env(HOLD_DELAY_CELLS)
  }
  eco_loop_target off
  set_dont_use $::env(HOLD_DELAY_CELLS)
  detailed_placement
  check_placement -verbose

  lassign [eco_snapshot $block] cells_after nets_after
  set touched {}
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  dict for {name place} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $touched] nets routed again"
  global_route -end_incremental

  detailed_route -output_drc $drc_file -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}
eco_round 1

# CHECK

drt::check_drc -output_file $drc_file
set markers [regexp -all -line {^violation type:} [exec cat $drc_file]]
eco_extract $spef_file
lassign [eco_status] setup hold limits
puts "ECO: $markers DRC markers after the route"
if {$markers > 0} {
  utl::error FLW 961 "The ECO route left $markers DRC markers."
}

# With ECO_ROUNDS, the repairs run again, without the recovery, while the
# routed wires leave setup or hold under the margins: routing 5,111 nets
# again after the recovery took setup from 55.8 to 43.4 ps and hold from
# 13.5 to 8.0 ps in trial 3. A slew or capacitance violation left on the
# routed wires takes a round too, because the respin's second round ended
# with a delay cell at 325.7 ps against the 320 ps limit.
set rounds [expr {[eco_setting ECO_ROUNDS] eq "" ? 1 : [eco_setting ECO_ROUNDS]}]
for {set round 2} {$round <= $rounds && ($setup < $setup_margin || $hold < $hold_margin || $limits > 0)} {incr round} {
  puts "ECO: round $round"
  eco_round 0
  drt::check_drc -output_file $drc_file
  set markers [regexp -all -line {^violation type:} [exec cat $drc_file]]
  eco_extract $spef_file
  lassign [eco_status] setup hold limits
  puts "ECO: $markers DRC markers after the route"
  if {$markers > 0} {
    utl::error FLW 961 "The ECO route left $markers DRC markers."
  }
}

# The recovery's table holds the cells that end as it left them. A later
# repair may size one up again, and such a cell is only counted.
if {[info exists ::recovery_changes]} {
  set kept {}
  foreach change $::recovery_changes {
    if {[[[$block findInst [lindex $change 0]] getMaster] getName] eq [lindex $change 2]} {
      lappend kept $change
    }
  }
  puts "ECO: [llength $kept] recovered cells as the recovery left them,\
    [expr {[llength $::recovery_changes] - [llength $kept]}] changed again by the repairs"
  power_recovery_table $kept $::env(RESULTS_DIR)/5_4_power_recovery.tsv
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
