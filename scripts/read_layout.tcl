# The checks take the routed database, or a DEF with the kit's LEFs for the
# cases under tests/cases.
if {![info exists ::env(FINAL_LAYOUT)] || ![file exists $::env(FINAL_LAYOUT)]} {
  puts "FAIL layout: no database at [expr {[info exists ::env(FINAL_LAYOUT)] ? $::env(FINAL_LAYOUT) : {FINAL_LAYOUT (unset)}}]"
  exit 1
}
set layout_file $::env(FINAL_LAYOUT)
if {[file extension $layout_file] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $layout_file
} else {
  read_db $layout_file
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "FAIL layout: $layout_file holds no placed design"
  exit 1
}
puts "Layout: $layout_file"
