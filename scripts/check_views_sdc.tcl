source [file join [file dirname [info script]] read_layout.tcl]

# STAND-ALONE CONSTRAINTS

# One side of the comparison of a view's SDC with the block's own. The block
# side reads the block's SDC, which sources the sign-off helper. The alone side
# reads the view's SDC in a session where the helper can't be sourced and its
# procedures don't exist, as in a parent's session. Each side writes the
# constraints as the timer holds them; make compares the two.

foreach name {SDC_SIDE SDC_CORNER SDC_FILE_IN SDC_WRITTEN FINAL_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL views sdc: $name is not set"
    exit 1
  }
}
set side $::env(SDC_SIDE)
set corner $::env(SDC_CORNER)
set sdc_file $::env(SDC_FILE_IN)
set lib_key "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($lib_key)] || ![file exists $sdc_file]} {
  puts "FAIL views sdc: no Liberty list $lib_key or no SDC $sdc_file"
  exit 1
}
foreach lib $::env($lib_key) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1

if {$side eq "alone"} {
  if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
    puts "FAIL views sdc: the helper's procedures exist before the SDC is read"
    exit 1
  }
  rename source ::views_check_source
  proc source {args} {
    set file [lindex $args end]
    if {[string match */signoff/* $file]} {
      puts "FAIL views sdc: the SDC sources $file, which a parent's session does not have"
      exit 1
    }
    uplevel 1 [list ::views_check_source {*}$args]
  }
} elseif {$side ne "block"} {
  puts "FAIL views sdc: SDC_SIDE is $side, not block or alone"
  exit 1
}

if {[catch {read_sdc $sdc_file} message]} {
  puts "FAIL views sdc: $sdc_file does not read on the $side side: $message"
  exit 1
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(SDC_WRITTEN)
puts "Views sdc: $side side of [file tail $sdc_file] at $corner written to $::env(SDC_WRITTEN)"
