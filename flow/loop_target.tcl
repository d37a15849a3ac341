# HISTOGRAM LOOP TARGET

# The setup repairs stop at zero slack, where the histogram's count loop
# would be left with whatever the rest of the design needed. Where the
# settings give LOOP_SETUP_UNCERTAINTY, the count registers take that setup
# uncertainty during the setup repairs alone, so that the loop is repaired to
# its own target above the clock's.
proc loop_target {state} {
  if {![info exists ::env(LOOP_SETUP_UNCERTAINTY)] || $::env(LOOP_SETUP_UNCERTAINTY) eq ""} {
    return
  }
  set pins [get_pins -quiet u_histogram.h2_count*/CLK]
  if {$pins eq {}} {
    utl::error FLW 941 "No histogram count register for the loop's setup target."
  }
  if {$state eq "on"} {
    set_clock_uncertainty -setup $::env(LOOP_SETUP_UNCERTAINTY) $pins
    puts "Loop target: [llength $pins] count registers at $::env(LOOP_SETUP_UNCERTAINTY) ps of setup uncertainty"
  } else {
    unset_clock_uncertainty -setup $pins
  }
}
