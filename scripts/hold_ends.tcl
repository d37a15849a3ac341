source $::env(SCRIPTS_DIR)/load.tcl

# HOLD ENDS UNDER A MARGIN, BY CLASS AND MODE

# Every end whose hold slack is under HOLD_ENDS_MARGIN (ps) on a stage's
# database, in each mode at the fast corner, sorted by what it is: the
# register file's copies (the curves', matrix's, window's and route's active
# registers), other register-file inputs, the pixel input's registers, other
# register D inputs, scan inputs, SRAM inputs and output ports. A tree is
# judged by all of these, not by the copy paths alone. The stage is read with
# its constraints on the global route's wires, or on its own extracted wires
# where HOLD_ENDS_SPEF names them.

foreach name {HOLD_ENDS_STAGE HOLD_ENDS_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL hold ends: $name is not set"
    exit 1
  }
}
set stage $::env(HOLD_ENDS_STAGE)
if {![file exists $::env(RESULTS_DIR)/$stage.odb] || ![file exists $::env(RESULTS_DIR)/$stage.sdc]} {
  puts "FAIL hold ends: no $stage.odb and $stage.sdc in $::env(RESULTS_DIR)"
  exit 1
}
load_design $stage.odb $stage.sdc
source [file join $::env(HOLD_ENDS_FLOW_DIR) modes.tcl]
set spef_file [expr {[info exists ::env(HOLD_ENDS_SPEF)] ? $::env(HOLD_ENDS_SPEF) : ""}]
if {$spef_file ne ""} {
  if {![file exists $spef_file]} {
    puts "FAIL hold ends: no SPEF at $spef_file"
    exit 1
  }
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef_file
  }
  set parasitics "extracted ([file tail $spef_file])"
} elseif {![catch {estimate_parasitics -global_routing}]} {
  set parasitics "estimated from the global route"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
set margin $::env(HOLD_ENDS_MARGIN)

proc end_class {iterm_or_port} {
  if {[string match "port *" $iterm_or_port]} {
    return "output port"
  }
  set inst [$iterm_or_port getInst]
  set name [$inst getName]
  set pin [[$iterm_or_port getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return "SRAM input"
  }
  if {$pin eq "SI"} {
    return "scan input"
  }
  if {[regexp {^u_register_file\.(g_curve\\?\[[0-9]\\?\]\.active|matrix_active|route_active)} $name]
      || [regexp {^u_histogram_window\.window_[xy]} $name]} {
    return "register file copy"
  }
  if {[string match u_register_file.* $name]} {
    return "register file, other"
  }
  if {[string match u_pixel_input.* $name]} {
    return "pixel input"
  }
  return "other register"
}

set classes {"register file copy" "register file, other" "pixel input" "other register" "scan input" \
  "SRAM input" "output port"}
puts "Hold ends under $margin ps on $stage, parasitics $parasitics, fast corner"
puts [format "%-8s %-22s %6s %8s" mode class ends worst]
set total 0
foreach scene [sta::scenes] {
  if {![string match *fast* [$scene name]]} {
    continue
  }
  set counts {}
  set worst {}
  foreach path [find_timing_paths -path_delay min -scenes [$scene name] -slack_max $margin \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      set key "port [get_full_name $pin]"
    } else {
      set key $iterm
    }
    set class [end_class $key]
    set slack [get_property $path slack]
    dict incr counts $class
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
    }
  }
  set mode [expr {[string match shift* [$scene name]] ? "shift" : "func"}]
  set all 0
  foreach class $classes {
    set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    incr all $count
    puts [format "%-8s %-22s %6d %8s" $mode $class $count \
      [expr {$count ? [format %.1f [dict get $worst $class]] : "-"}]]
  }
  puts [format "%-8s %-22s %6d" $mode all $all]
  puts "FIGURE hold_ends_${mode} $all"
  incr total $all
}
if {$total == 0 && [llength [sta::scenes]] == 0} {
  puts "FAIL hold ends: no scene timed"
  exit 1
}

# CLOCK CELLS

# Cells that drive a clock net: the tree's buffers, the feeder, the gates and
# the register file's branches and gate copies.
set block [ord::get_db_block]
set clock_cells 0
set clock_area 0.0
set gates 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      incr clock_cells
      set master [$inst getMaster]
      set clock_area [expr {$clock_area + [$master getWidth] * [$master getHeight] / 1e6}]
      if {[string match ICG* [$master getName]]} {
        incr gates
      }
      break
    }
  }
}
puts [format "FIGURE clock_cells %d (%d gates), %.1f um2" $clock_cells $gates $clock_area]

# SETUP AND CLOCK POWER

# Worst setup in each scene, and the clock network's power at the slow
# corner with the timer's default activities, an estimate for comparing trees
# on the same netlist only.
foreach scene [sta::scenes] {
  puts [format "FIGURE setup_%s %.1f" [$scene name] [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
}
set power_scene [lindex [sta::scenes] 0]
foreach scene [sta::scenes] {
  if {[$scene name] eq "slow"} {
    set power_scene $scene
  }
}
sta::with_output_to_variable power_report {report_power -scene [$power_scene name]}
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_report -> internal switching leakage total]} {
  puts $power_report
  puts "FAIL hold ends: no clock line in the power report"
  exit 1
}
puts [format "FIGURE clock_power_estimate_mw %.2f (scene %s, default activities)" [expr {$total * 1e3}] [$power_scene name]]
