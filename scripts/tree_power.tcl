source $::env(SCRIPTS_DIR)/load.tcl

# CLOCK POWER ESTIMATE OF A STAGE

# The flow's power estimate by instance on a stage's database, written as
# sign-off's instance table is, with a DEF of the same database so that
# scripts/cell_area_split.py can sum it by clock kind. Power is read in the
# function mode alone at one corner (TREE_POWER_CORNER), on the global
# route's wires where the stage has them, or on TREE_POWER_SPEF. With TREE_POWER_ACTIVITY, the
# activity table of a sign-off power run, every clock gate's enable and
# gated clock take the workload's rates from it; without it they take the
# default activity, as the estimate that ranked run 81's tree did.

foreach name {TREE_POWER_STAGE TREE_POWER_CORNER TREE_POWER_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL tree power: $name is not set"
    exit 1
  }
}
set stage $::env(TREE_POWER_STAGE)
if {![file exists $::env(RESULTS_DIR)/$stage.odb] || ![file exists $::env(RESULTS_DIR)/$stage.sdc]} {
  puts "FAIL tree power: no $stage.odb and $stage.sdc in $::env(RESULTS_DIR)"
  exit 1
}
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(TREE_POWER_SPEF)] && $::env(TREE_POWER_SPEF) ne ""} {
  if {![file exists $::env(TREE_POWER_SPEF)]} {
    puts "FAIL tree power: no SPEF at $::env(TREE_POWER_SPEF)"
    exit 1
  }
  read_spef $::env(TREE_POWER_SPEF)
  set parasitics "extracted"
} elseif {![catch {estimate_parasitics -global_routing}]} {
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}
set corner $::env(TREE_POWER_CORNER)
set scene [sta::find_scene $corner]
if {$scene eq "NULL" || $scene eq ""} {
  puts "FAIL tree power: no scene $corner"
  exit 1
}

# WORKLOAD RATES AT THE GATES

# The table gives transitions a second and duty by net or pin name.
set period [expr {[get_property [get_clocks clk] period] * 1e-12}]
set rated 0
if {[info exists ::env(TREE_POWER_ACTIVITY)] && $::env(TREE_POWER_ACTIVITY) ne ""} {
  set activity_file $::env(TREE_POWER_ACTIVITY)
  if {![file exists $activity_file]} {
    puts "FAIL tree power: no activity table at $activity_file"
    exit 1
  }
  set rates {}
  set stream [open $activity_file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\.(ENA|GCLK)\)" \{(\S+) (\S+)\}$} $line -> owner pin density duty]} {
      dict set rates "[string map {\\ {}} $owner].$pin" [list $density $duty]
    }
  }
  close $stream
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin {ENA GCLK} {
      set key "[string map {\\ {}} [$inst getName]].$pin"
      if {![dict exists $rates $key]} {
        continue
      }
      lassign [dict get $rates $key] density duty
      set_power_activity -pins [get_pins "[$inst getName]/$pin"] -activity [expr {$density * $period}] -duty $duty
      incr rated
    }
  }
  if {$rated == 0} {
    puts "FAIL tree power: $activity_file rates no clock gate pin of this layout"
    exit 1
  }
  set rates "workload rates on $rated gate pins ([file tail $activity_file])"
} else {
  set rates "default activities"
}

# TABLE

set table [open $::env(TREE_POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0
foreach inst [sta::network_leaf_instances] {
  set values [sta::instance_power $inst $scene]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$values] \t]
  set total [expr {$total + [lindex $values 3]}]
}
close $table
write_def [file rootname $::env(TREE_POWER_TABLE)].def
puts [format "Tree power: %s, function mode at %s, %s wires, %s, total %.3f mW" \
  $stage $corner $parasitics $rates [expr {$total * 1e3}]]
