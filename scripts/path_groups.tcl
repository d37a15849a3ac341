source [file join [file dirname [info script]] read_layout.tcl]

# WORST SETUP PATHS BY GROUP

# Times one corner of a placed or routed layout against one SDC and sorts the
# worst setup endpoints into groups: the unit (generate index dropped) and the
# register's base name (bit index and stage number dropped). Each group gives
# its endpoint count, failing count, worst and total negative slack, and its
# worst path. A missing input, a corner without Liberty or an empty path list
# fails the run.

foreach name {PATH_SDC PATH_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL paths: $name is not set"
    exit 1
  }
}
set corner $::env(PATH_CORNER)
set sdc_file $::env(PATH_SDC)
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 2000}]
set lib_key "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($lib_key)] || ![file exists $sdc_file]} {
  puts "FAIL paths: no Liberty list $lib_key or no SDC $sdc_file"
  exit 1
}
define_corners $corner
foreach lib $::env($lib_key) {
  read_liberty -corner $corner $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS

# A routed layout is timed with its SPEF; a globally routed one with wires
# estimated from its global route (PATH_WIRES=global_route), and a placed one
# with wires estimated from placement, once the tree is marked as built or
# not, as the stage has it.
set spef_file [expr {[info exists ::env(FINAL_SPEF)] ? $::env(FINAL_SPEF) : ""}]
set wires [expr {[info exists ::env(PATH_WIRES)] ? $::env(PATH_WIRES) : ""}]
set tree_built [expr {[info exists ::env(PATH_TREE_BUILT)] ? $::env(PATH_TREE_BUILT) : 1}]
if {$spef_file ne ""} {
  if {![file exists $spef_file]} {
    puts "FAIL paths: no SPEF at $spef_file"
    exit 1
  }
  read_spef $spef_file
  set parasitics "extracted ([file tail $spef_file])"
} elseif {$wires eq "global_route"} {
  if {[catch {estimate_parasitics -global_routing} message]} {
    puts "FAIL paths: no global route to estimate from: $message"
    exit 1
  }
  set parasitics "estimated from the global route"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# GROUPS

proc path_group {pin_name} {
  set name [regsub {/[^/]+$} $pin_name ""]
  set name [regsub {\$_.*$} $name ""]
  set name [regsub -all {(g_[a-z_]+)\[[0-9]+\]} $name {\1[*]}]
  set name [regsub {(\[[0-9]+\])+$} $name ""]
  set name [regsub {_stage[0-9]+$} $name "_stage*"]
  set name [regsub {[0-9]+$} $name "*"]
  return $name
}

set path_ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack]
if {[llength $path_ends] == 0} {
  puts "FAIL paths: no setup paths found"
  exit 1
}
set groups {}
set worst_slack 1e9
set tns 0.0
set failing 0
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack]} {
    puts "FAIL paths: unreadable slack '$slack'"
    exit 1
  }
  set end_pin [get_full_name [get_property $path_end endpoint]]
  set start_pin [get_full_name [get_property $path_end startpoint]]
  set group [path_group $end_pin]
  set worst_slack [expr {min($worst_slack, $slack)}]
  if {$slack < 0} {
    set tns [expr {$tns + $slack}]
    incr failing
  }
  if {![dict exists $groups $group]} {
    dict set groups $group [dict create g_ends 0 g_failing 0 g_tns 0.0 g_worst $slack \
      g_start $start_pin g_end $end_pin g_points [llength [get_property $path_end points]]]
  }
  dict with groups $group {
    incr g_ends
    if {$slack < 0} {
      incr g_failing
      set g_tns [expr {$g_tns + $slack}]
    }
  }
}

# RESULT

puts "Setup paths at $corner, SDC [file tail $sdc_file], parasitics $parasitics"
puts [format "FIGURE paths_%s worst %.1f ps tns %.1f ps failing %d of the %d worst endpoints" \
  $corner $worst_slack $tns $failing [llength $path_ends]]
puts [format "%-58s %6s %7s %9s %10s %6s" group ends failing worst_ps tns_ps points]
foreach group [lsort -command {apply {{a b} {
  upvar groups groups
  expr {[dict get $groups $a g_worst] < [dict get $groups $b g_worst] ? -1 : 1}
}}} [dict keys $groups]] {
  dict with groups $group {
    puts [format "%-58s %6d %7d %9.1f %10.1f %6d" $group $g_ends $g_failing $g_worst $g_tns $g_points]
  }
}
puts "Worst path of each group, start -> end:"
foreach group [dict keys $groups] {
  dict with groups $group {
    puts [format "  %8.1f  %s -> %s" $g_worst $g_start $g_end]
  }
}
puts "Setup paths at $corner: done"
