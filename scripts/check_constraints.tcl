source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set odb_file $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_PLACE_ODB)]} {
  set odb_file $::env(CHECK_PLACE_ODB)
}
set sdc_file $::env(SDC_FILE)
if {[info exists ::env(CHECK_SDC_FILE)]} {
  set sdc_file $::env(CHECK_SDC_FILE)
}

read_db $odb_file
source $::env(PLATFORM_DIR)/setRC.tcl

set failures 0
set mode [file rootname [file tail $sdc_file]]

proc report_item {name passed detail} {
  upvar failures failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc print_lines {lines} {
  foreach line [lrange $lines 0 39] {
    puts "  $line"
  }
  if {[llength $lines] > 40} {
    puts "  and [expr {[llength $lines] - 40}] more"
  }
}

# READ

# The timer only warns about a name that matches nothing, so any output of the
# read counts as a fault. A clean read prints nothing.
if {[catch {tee -quiet -variable read_log [list read_sdc $sdc_file]} message]} {
  report_item "$mode read" 0 "did not run: $message"
} else {
  set lines [lsearch -all -inline -not -regexp [split $read_log "\n"] {^\s*$}]
  report_item "$mode objects" [expr {[llength $lines] == 0}] "[llength $lines] warnings while reading [file tail $sdc_file]"
  print_lines $lines
}
report_item "$mode clocks" [expr {[llength [all_clocks]] > 0}] "[llength [all_clocks]] clocks"

# SETUP CHECK

# Inputs without a delay are left out, because the raw resets carry only a
# set_max_delay. For the same reason an endpoint that the timer lists as
# unconstrained still passes when a path delay gives it a finite slack.
estimate_parasitics -placement
set checks {-no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks}
if {[catch {tee -quiet -variable setup_log [list check_setup -verbose {*}$checks]} message]} {
  report_item "$mode setup" 0 "did not run: $message"
  set setup_log ""
}

proc pin_slack {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    return ""
  }
  return [get_property $object slack_max]
}

set section ""
set faults {}
set bounded 0
set unparsed {}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) [0-9]+ (.*)\.$} $line -> section]} {
    continue
  }
  if {$section eq "" || ![regexp {^\s+(\S.*)$} $line -> name]} {
    lappend unparsed $line
    continue
  }
  if {[string match "unconstrained endpoint*" $section]} {
    set slack [pin_slack $name]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      incr bounded
      continue
    }
  }
  lappend faults "$section: $name"
}
report_item "$mode setup" [expr {$faults eq {}}] \
  "[llength $faults] faults, $bounded endpoints timed by a path delay only"
print_lines $faults
report_item "$mode setup report" [expr {$unparsed eq {}}] "[llength $unparsed] lines not understood"
print_lines $unparsed

# RESULT

if {$failures} {
  puts "Constraints check ($mode): $failures items failed"
  exit 1
}
puts "Constraints check ($mode): all items passed"
