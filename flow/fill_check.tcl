# DRC AFTER FILL

# Fillers and decaps go in after the router, so the rules are checked once
# more on the filled rows, fixed wires included.
set drc_file $::env(REPORTS_DIR)/5_fill_drc.rpt
drt::check_drc -output_file $drc_file
set markers [regexp -all -line {^violation type:} [exec cat $drc_file]]
puts "Fill check: $markers DRC markers after fill"
if {$markers > 0} {
  utl::error FLW 971 "Fill left $markers DRC markers, see $drc_file."
}
