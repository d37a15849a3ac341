source [file join [file dirname [info script]] read_layout.tcl]

# SLOW CORNER

foreach name {CLOCK_SDC SLOW_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL loop: $name is not set"
    exit 1
  }
}
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed layout is timed with its SPEF, an earlier stage on the global
# route's wires.
set spef_file [expr {[info exists ::env(FINAL_SPEF)] ? $::env(FINAL_SPEF) : ""}]
if {$spef_file ne ""} {
  if {![file exists $spef_file]} {
    puts "FAIL loop: no SPEF at $spef_file"
    exit 1
  }
  read_spef $spef_file
  set parasitics "extracted ([file tail $spef_file])"
} elseif {![catch {estimate_parasitics -global_routing}]} {
  set parasitics "estimated from the global route"
} else {
  puts "FAIL loop: no SPEF and no global route to estimate from"
  exit 1
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# HISTOGRAM LOOP

# The read-modify-write loop ends at the count registers of H2.
set loop_slack ""
set loop_pin ""
foreach pin [get_pins -quiet u_histogram.h2_count*/D] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e6 && ($loop_slack eq "" || $slack < $loop_slack)} {
    set loop_slack $slack
    set loop_pin [get_full_name $pin]
  }
}
if {$loop_slack eq ""} {
  puts "FAIL loop: no timed endpoint u_histogram.h2_count*/D"
  exit 1
}
puts "Histogram loop, slow corner, parasitics $parasitics"
puts [format "FIGURE histogram_loop_ps worst %.1f at %s" $loop_slack $loop_pin]
report_checks -through [get_pins $loop_pin] -format full_clock_expanded -digits 1
