set hook_dir [file dirname [info script]]
source [file join $hook_dir clock_stats.tcl]
source [file join $hook_dir hold_causes.tcl]
set report $::env(REPORTS_DIR)/5_clock_tree.rpt
file delete $report $::env(REPORTS_DIR)/congestion_post_repair_design.rpt \
  $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# REPAIR ON THE GLOBAL ROUTE

# The stock stage's repair is replaced, so that hold is padded with the
# delay cells here too, and the misses are reported before and after.
estimate_parasitics -global_routing
clock_arrival_stats "global route, before its repair" $report
hold_causes "global route, before its repair" $report

# The tree builder balanced on its own estimate, and the long gated branches
# come late on these wires. Where the tool has a repair for a standing tree,
# its hook evens the tree out here, ahead of the other repairs.
if {[info exists ::env(CLOCK_TREE_HOOK)] && $::env(CLOCK_TREE_HOOK) ne ""} {
  global_route -start_incremental
  source $::env(CLOCK_TREE_HOOK)
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  clock_arrival_stats "global route, tree evened" $report
}

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
unset_dont_use $::env(HOLD_DELAY_CELLS)
source [file join $hook_dir loop_target.tcl]
loop_target on
repair_timing_helper -setup
loop_target off
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $::env(HOLD_DELAY_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
clock_arrival_stats "global route, after its repair" $report
hold_causes "global route, after its repair" $report
