# PARASITICS BY CORNER

# The stock report reads the SPEF once for all corners together. Each corner
# reads it on its own here, so that fast-corner hold comes out as sign-off
# reads it, and the metrics are written again from there.
set spef_file $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}
report_metrics 6 "finish"

# SLACK BY MODE AND CORNER

source [file join [file dirname [info script]] modes.tcl]
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $spef_file
}

set report [open $::env(REPORTS_DIR)/6_corners.rpt w]
foreach scene [sta::scenes] {
  foreach {check side} {setup max hold min} {
    set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    puts $report [format "%-10s %-5s worst %8.1f ps  total %10.1f ps" [$scene name] $check $worst $total]
  }
}

# The histogram's read-modify-write loop has the least margin by design.
set loop_slack ""
foreach pin [get_pins -quiet u_histogram.h2_count*/D] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && ($loop_slack eq "" || $slack < $loop_slack)} {
    set loop_slack $slack
  }
}
if {$loop_slack eq ""} {
  close $report
  utl::error FLW 951 "No timed endpoint u_histogram.h2_count*/D."
}
puts $report [format "histogram loop worst %.1f ps" $loop_slack]
close $report

puts [exec cat $::env(REPORTS_DIR)/6_corners.rpt]
