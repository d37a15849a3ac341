source [file join [file dirname [info script]] read_layout.tcl]

# SLEW ON THE CONSTANT TREES

# scan_en and test_mode are constants in both modes, so no timed path runs
# through their buffer trees and the timer's own slew check skips them. Here
# the constants are lifted, the ports take an input edge, and every pin of
# each tree is held to TREE_SLEW_LIMIT (ps) at the slow corner.

foreach name {CLOCK_SDC TREE_SLEW_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL constant trees: $name is not set"
    exit 1
  }
}
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(FINAL_SPEF)] && $::env(FINAL_SPEF) ne ""} {
  if {![file exists $::env(FINAL_SPEF)]} {
    puts "FAIL constant trees: no SPEF at $::env(FINAL_SPEF)"
    exit 1
  }
  read_spef $::env(FINAL_SPEF)
  set parasitics "extracted ([file tail $::env(FINAL_SPEF)])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
read_sdc $::env(CLOCK_SDC)
set ports [get_ports {scan_en test_mode}]
if {[llength $ports] != 2} {
  puts "FAIL constant trees: scan_en and test_mode are not both ports"
  exit 1
}
unset_case_analysis $ports
set_input_transition 20 $ports
set limit $::env(TREE_SLEW_LIMIT)
puts "Constant trees, slow corner, parasitics $parasitics, constants lifted, limit $limit ps"

# TREES

# A tree is every net reached from its port through buffers and inverters.
set failed 0
foreach port {scan_en test_mode} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set cells 0
  set pins 0
  set worst 0
  set worst_pin ""
  set over 0
  set heaviest ""
  set heaviest_loads 0
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $pin_name] slew_max]
      if {![string is double -strict $slew]} {
        puts "FAIL constant trees: no slew at $pin_name"
        exit 1
      }
      incr pins
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin_name
      }
      if {$slew > $limit} {
        incr over
        puts [format "  over: %s %.1f ps" $pin_name $slew]
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr cells
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
            set loads [expr {[llength [[$output getNet] getITerms]] - 1}]
            if {$loads > $heaviest_loads} {
              set heaviest [$inst getName]
              set heaviest_loads $loads
            }
          }
        }
      }
    }
  }
  puts [format "%-9s %4d buffers and inverters, %5d pins, worst %.1f ps at %s, %d over" \
    $port $cells $pins $worst $worst_pin $over]
  if {$heaviest ne ""} {
    puts "$port heaviest cell $heaviest, $heaviest_loads loads"
  }
  if {$pins == 0} {
    puts "FAIL constant trees: $port drives no pin"
    exit 1
  }
  if {$over > 0} {
    set failed 1
  }
}
if {$failed} {
  puts "FAIL constant trees: pins over $limit ps with the constants lifted"
  exit 1
}
puts "PASS constant trees: every pin within $limit ps"
