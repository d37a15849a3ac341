source [file join [file dirname [info script]] read_layout.tcl]

# SLOW CORNER IN BOTH MODES

foreach name {FINAL_SPEF RECOVERY_FUNC_SDC RECOVERY_SHIFT_SDC SLOW_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL recovery: $name is not set"
    exit 1
  }
}
foreach file [list $::env(FINAL_SPEF) $::env(RECOVERY_FUNC_SDC) $::env(RECOVERY_SHIFT_SDC)] {
  if {![file exists $file]} {
    puts "FAIL recovery: no $file"
    exit 1
  }
}
set margin [expr {[info exists ::env(RECOVERY_MARGIN)] ? $::env(RECOVERY_MARGIN) : ""}]
set pick_file [expr {[info exists ::env(RECOVERY_PICK)] ? $::env(RECOVERY_PICK) : ""}]
set table_file [expr {[info exists ::env(RECOVERY_TABLE)] ? $::env(RECOVERY_TABLE) : ""}]

define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
set_mode func
read_sdc $::env(RECOVERY_FUNC_SDC)
read_sdc -mode shift $::env(RECOVERY_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(FINAL_SPEF)
}

# The count registers take the loop's setup target, as in the routed ECO.
source [file join [file dirname [info script]] .. flow loop_target.tcl]
loop_target on

# MASTERS

proc master_parts {name} {
  if {![regexp {^(.+?)x([0-9]*)(p[0-9]+)?(f?)_ASAP7_75t_([A-Z]+)$} $name -> family whole fraction fast vt]
      || "$whole$fraction" eq ""} {
    return {}
  }
  set drive [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : double("0.[string range $fraction 1 end]"))}]
  return [list $family $drive $fast $vt]
}

# threshold (SLVT to LVT at the same size), sized down, both, or "" for any
# other change
proc change_kind {old new} {
  set old_parts [master_parts $old]
  set new_parts [master_parts $new]
  if {$old_parts eq {} || $new_parts eq {}} {
    return ""
  }
  lassign $old_parts old_family old_drive old_fast old_vt
  lassign $new_parts new_family new_drive new_fast new_vt
  if {$old_family ne $new_family} {
    return ""
  }
  set moved [expr {$old_vt eq "SL" && $new_vt eq "L"}]
  if {!$moved && $old_vt ne $new_vt} {
    return ""
  }
  if {$new_drive == $old_drive && $new_fast eq $old_fast} {
    return [expr {$moved ? "threshold" : ""}]
  }
  if {$new_drive >= $old_drive} {
    return ""
  }
  return [expr {$moved ? "both" : "sized down"}]
}

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# Worst setup slack through a cell in ps, or "" where no path is timed
proc cell_slack {inst} {
  set worst ""
  foreach pin [output_pins $inst] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc barred {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The weakest allowed master of the same function and threshold, or ""
proc weakest_master {master} {
  set parts [master_parts [$master getName]]
  set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$parts eq {} || $lib_cell eq {}} {
    return ""
  }
  lassign $parts family drive fast vt
  set weakest ""
  set weakest_drive $drive
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      set name [$other getName]
      set other_parts [master_parts $name]
      if {$other_parts eq {} || [lindex $other_parts 0] ne $family || [lindex $other_parts 3] ne $vt || [barred $name]} {
        continue
      }
      set other_lib [lindex [get_lib_cells -quiet */$name] 0]
      if {[lindex $other_parts 1] < $weakest_drive && $other_lib ne {} && [sta::equiv_cells $lib_cell $other_lib]} {
        set weakest $name
        set weakest_drive [lindex $other_parts 1]
      }
    }
  }
  return $weakest
}

# CHANGE TABLE

set header "instance\told_master\tnew_master\tslack_before_ps\tslack_after_ps"
set rows {}
if {$table_file ne ""} {
  if {![file exists $table_file]} {
    puts "FAIL recovery: no change table at $table_file"
    exit 1
  }
  set channel [open $table_file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne $header} {
    puts "FAIL recovery: line 1 of $table_file is not the header [string map {\t " "} $header]"
    exit 1
  }
  set number 1
  set seen {}
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    lassign $fields name old new before after
    if {[llength $fields] != 5 || $name eq "" || $old eq "" || $new eq ""
        || ![string is double -strict $before] || ![string is double -strict $after]} {
      puts "FAIL recovery: line $number of $table_file not understood: $line"
      exit 1
    }
    if {[dict exists $seen $name]} {
      puts "FAIL recovery: $name on lines [dict get $seen $name] and $number of $table_file"
      exit 1
    }
    dict set seen $name $number
    lappend rows [list $name $old $new $before]
  }
} elseif {$pick_file eq ""} {
  puts "FAIL recovery: RECOVERY_TABLE is not set"
  exit 1
}
set block [ord::get_db_block]

# PICK

# For the bad case: on the worst setup paths of function at the slow corner,
# worst first, the cell whose weakest allowed master leaves the least setup
# through it. The first path with such a cell under the margin gives it, as
# a row of the change table. The worst path may hold no cell with a weaker
# master (full adders and x1 gates), so paths up to the 200th are tried.
if {$pick_file ne ""} {
  if {$margin eq ""} {
    puts "FAIL recovery pick: RECOVERY_MARGIN is not set"
    exit 1
  }
  set listed [lmap row $rows {lindex $row 0}]
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  if {$paths eq {}} {
    puts "FAIL recovery pick: no setup path in function at the slow corner"
    exit 1
  }
  set best {}
  set rank 0
  foreach path $paths {
    incr rank
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set old [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential] || $name in $listed} {
        continue
      }
      set new [weakest_master [$inst getMaster]]
      if {$new eq ""} {
        continue
      }
      set before [cell_slack $inst]
      replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
      set after [cell_slack $inst]
      replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
      if {$after ne "" && ($best eq {} || $after < [lindex $best 4])} {
        set best [list $name $old $new $before $after]
      }
    }
    if {$best ne {} && [lindex $best 4] < $margin} {
      break
    }
  }
  if {$best eq {} || [lindex $best 4] >= $margin} {
    puts "FAIL recovery pick: no cell on the [llength $paths] worst paths falls under $margin ps sized down"
    exit 1
  }
  puts [format "Setup path %d of function at the slow corner: %.1f ps, %s to %s" $rank [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set channel [open $pick_file w]
  puts $channel [format "%s\t%s\t%s\t%.1f\t%.1f" {*}$best]
  close $channel
  puts [format "recovery pick: %s, %s to %s, %.1f ps through it, %.1f ps sized down" {*}$best]
  exit 0
}

if {$rows eq {}} {
  puts "FAIL recovery: $table_file has no rows"
  exit 1
}

# CHANGED CELLS

puts "Power recovery of [file tail $::env(FINAL_LAYOUT)] with [file tail $::env(FINAL_SPEF)], slow corner, function and shift"
puts [format "%-10s %9s %9s  %-24s %-24s %s" kind "before" "now" "old master" "new master" instance]
set faults {}
set results {}
foreach row $rows {
  lassign $row name old new before
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "no instance $name in the layout"
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne $new} {
    lappend faults "$name is $master in the layout, not $new"
    continue
  }
  set kind [change_kind $old $new]
  if {$kind eq ""} {
    lappend faults "$name, $old to $new, is neither a threshold move nor a size-down"
    continue
  }
  set now [cell_slack $inst]
  lappend results [list $name $old $new $kind $before $now]
  puts [format "%-10s %9.1f %9s  %-24s %-24s %s" $kind $before \
    [expr {$now eq "" ? "-" : [format %.1f $now]}] $old $new $name]
}

# SUMMARY

proc median {values} {
  set sorted [lsort -real $values]
  set n [llength $sorted]
  if {$n % 2} {
    return [lindex $sorted [expr {$n / 2}]]
  }
  return [expr {([lindex $sorted [expr {$n / 2 - 1}]] + [lindex $sorted [expr {$n / 2}]]) / 2.0}]
}

puts [format "%-10s %6s %14s %14s %12s" kind cells "before worst" "now worst" "now median"]
foreach kind {threshold "sized down" both all} {
  set group [expr {$kind eq "all" ? $results : [lsearch -all -inline -index 3 $results $kind]}]
  set before [lmap result $group {lindex $result 4}]
  set now [lmap result $group {set value [lindex $result 5]; if {$value eq ""} continue; set value}]
  if {$group eq {}} {
    puts [format "%-10s %6d %14s %14s %12s" $kind 0 - - -]
    continue
  }
  puts [format "%-10s %6d %14.1f %14s %12s" $kind [llength $group] [tcl::mathfunc::min {*}$before] \
    [expr {$now eq {} ? "-" : [format %.1f [tcl::mathfunc::min {*}$now]]}] \
    [expr {$now eq {} ? "-" : [format %.1f [median $now]]}]]
}
set timed [lsearch -all -inline -not -index 5 $results ""]
set worst [lindex [lsort -real -index 5 $timed] 0]
puts [format "FIGURE recovery_cells %d (threshold %d, sized down %d, both %d)" [llength $results] \
  [llength [lsearch -all -index 3 $results threshold]] [llength [lsearch -all -index 3 $results "sized down"]] \
  [llength [lsearch -all -index 3 $results both]]]
if {$worst ne {}} {
  puts [format "FIGURE recovery_worst_setup_ps %.1f at %s" [lindex $worst 5] [lindex $worst 0]]
}

# CHECK

if {$margin ne ""} {
  foreach result $results {
    lassign $result name old new kind before now
    if {$now eq ""} {
      lappend faults "no timed path through $name"
    } elseif {$now < $margin} {
      lappend faults [format "%s, %s to %s, %.1f ps of setup through it, under %s ps" $name $old $new $now $margin]
    }
  }
}
foreach fault $faults {
  puts "FAIL recovery: $fault"
}
if {$faults ne {}} {
  puts "FAIL recovery: [llength $faults] of [llength $rows] changed cells failed"
  exit 1
}
if {$margin ne ""} {
  puts [format "recovery: all %d changed cells keep %s ps of setup or more, worst %.1f ps at %s" \
    [llength $results] $margin [lindex $worst 5] [lindex $worst 0]]
}
