source [file join [file dirname [info script]] .. scripts read_layout.tcl]

# STAND-ALONE CONSTRAINTS

# The block's SDC takes its port reference from the sign-off helper, which a
# parent's session does not have. This session reads the SDC on the routed
# block at one corner, asks the helper for each clock's reference as the SDC
# does, and writes a copy in which each call is replaced by its answer and
# the helper is no longer sourced. Everything else is the SDC's own text.

foreach name {VIEW VIEWS_MODE_SDC VIEWS_SDC_OUT FINAL_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL views: $name is not set"
    exit 1
  }
}
set corner $::env(VIEW)
set sdc_file $::env(VIEWS_MODE_SDC)
set lib_key "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($lib_key)]} {
  puts "FAIL views: no Liberty list $lib_key"
  exit 1
}
foreach lib $::env($lib_key) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set channel [open $sdc_file]
set text [read $channel]
close $channel

set helper_line {source /opt/signoff/sdc.tcl}
if {[string first $helper_line $text] < 0} {
  puts "FAIL views: $sdc_file does not source the helper as expected"
  exit 1
}
set calls [lsort -unique [regexp -all -inline {\[at_mean_arrival [A-Za-z_]+\]} $text]]
if {[llength $calls] == 0} {
  puts "FAIL views: $sdc_file has no at_mean_arrival call"
  exit 1
}
set map [list $helper_line "# The port references below are resolved; no helper is sourced."]
foreach call $calls {
  regexp {at_mean_arrival ([A-Za-z_]+)} $call -> clock
  set answer [at_mean_arrival $clock]
  set at [lsearch -exact $answer -reference_pin]
  if {$at < 0} {
    puts "FAIL views: the helper gave no reference pin for $clock: $answer"
    exit 1
  }
  set pin_name [get_full_name [lindex $answer [expr {$at + 1}]]]
  if {[llength [get_pins -quiet $pin_name]] != 1} {
    puts "FAIL views: the reference pin $pin_name of $clock does not name one pin"
    exit 1
  }
  lappend map $call "\[list -clock $clock -reference_pin \[get_pins {$pin_name}\]\]"
  puts "Views: $clock at $corner -> $pin_name"
}
set resolved [string map $map $text]
foreach word {at_mean_arrival /opt/signoff} {
  if {[string first $word $resolved] >= 0} {
    puts "FAIL views: $word is left in the resolved SDC"
    exit 1
  }
}

set channel [open $::env(VIEWS_SDC_OUT) w]
puts $channel "# Written by make views (flow/views_sdc.tcl) from [file tail $sdc_file] on the routed"
puts $channel "# block at the $corner corner. The port delays count from the register clock pin"
puts $channel "# nearest the mean clock arrival at this corner, named here, so the file reads"
puts $channel "# in any timer session without the sign-off helper.\n"
puts -nonewline $channel $resolved
close $channel
puts "Views: stand-alone constraints written to $::env(VIEWS_SDC_OUT)"
