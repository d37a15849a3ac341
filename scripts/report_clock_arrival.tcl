source [file join [file dirname [info script]] read_layout.tcl]

# ONE CORNER

foreach name {CLOCK_MODE CLOCK_CORNER CLOCK_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL clocks: $name is not set"
    exit 1
  }
}
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set sdc_file $::env(CLOCK_SDC)
set lib_key "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($lib_key)] || ![file exists $sdc_file]} {
  puts "FAIL clocks: no Liberty list $lib_key or no SDC $sdc_file"
  exit 1
}
define_corners $corner
foreach lib $::env($lib_key) {
  read_liberty -corner $corner $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS

# The routed design is timed with the final stage's SPEF. Without one the
# wires are estimated from the global route, and the report says so.
set spef_file [expr {[info exists ::env(FINAL_SPEF)] ? $::env(FINAL_SPEF) : ""}]
if {$spef_file ne "" && [file exists $spef_file]} {
  read_spef $spef_file
  set parasitics "extracted ([file tail $spef_file])"
} elseif {![catch {estimate_parasitics -global_routing}]} {
  set parasitics "estimated from the global route"
} else {
  puts "FAIL clocks: no SPEF and no global route to estimate from"
  exit 1
}

# The SDC's port budgets count from the tree's mean arrival, which needs the
# tree marked as built before it is read.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# CLOCK PINS

# Registers take their active edge, macros their rclk and wclk. Insertion is
# the late arrival at the pin.
set groups {}
set unclocked {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macros
    set pin_names {rclk wclk}
    set edge rise
  } elseif {[regexp {^(SDF|DFF)([HL])} $master -> family level]} {
    set kind registers
    set pin_names CLK
    set edge [expr {$level eq "H" ? "rise" : "fall"}]
  } else {
    continue
  }
  foreach pin_name $pin_names {
    set iterm [$inst findITerm $pin_name]
    set pin [expr {$iterm eq "NULL" ? "" : [sta::db_to_sta_pin $iterm]}]
    set clock_names [expr {$pin eq "" ? {} : [lmap clock [get_property $pin clocks] {get_name $clock}]}]
    if {[llength $clock_names] != 1} {
      lappend unclocked "[$inst getName]/$pin_name ([llength $clock_names] clocks)"
      continue
    }
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      lappend unclocked "[$inst getName]/$pin_name (no arrival)"
      continue
    }
    dict lappend groups "[lindex $clock_names 0] $kind" [list $early $late "[$inst getName]/$pin_name"]
  }
}

# RESULT

puts "Clock arrival, mode $mode, corner $corner, parasitics $parasitics, times in ps"
puts [format "%-16s %6s %8s %8s %8s %8s %8s" group pins min mean max skew early]
set failures 0
set means {}
foreach key {{clk registers} {clk macros} {pclk registers}} {
  if {![dict exists $groups $key]} {
    puts "FAIL clocks: no [lindex $key 1] on [lindex $key 0]"
    incr failures
    continue
  }
  set lates [lmap entry [dict get $groups $key] {lindex $entry 1}]
  set earlies [lmap entry [dict get $groups $key] {lindex $entry 0}]
  set low [tcl::mathfunc::min {*}$lates]
  set high [tcl::mathfunc::max {*}$lates]
  set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  dict set means $key $mean
  puts [format "%-16s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $key [llength $lates] $low $mean $high \
    [expr {$high - $low}] [tcl::mathfunc::min {*}$earlies]]
  set tag "[string map {{ } _} $key]_${mode}_${corner}"
  puts [format "FIGURE insertion_%s_ps min %.1f mean %.1f max %.1f skew %.1f" $tag $low $mean $high [expr {$high - $low}]]
  foreach entry [lrange [lsort -real -decreasing -index 1 [dict get $groups $key]] 0 2] {
    puts [format "  latest %8.1f %s" [lindex $entry 1] [lindex $entry 2]]
  }
}
if {[dict exists $means {clk macros}] && [dict exists $means {clk registers}]} {
  puts [format "FIGURE macro_offset_%s_%s_ps %+.1f (clk macros against clk registers, mean)" $mode $corner \
    [expr {[dict get $means {clk macros}] - [dict get $means {clk registers}]}]]
}
foreach key [dict keys $groups] {
  if {$key ni {{clk registers} {clk macros} {pclk registers}}} {
    puts "FAIL clocks: unexpected group $key with [llength [dict get $groups $key]] pins"
    incr failures
  }
}
if {$unclocked ne {}} {
  puts "FAIL clocks: [llength $unclocked] clock pins without exactly one clock: [lrange $unclocked 0 4]"
  incr failures
}
if {$failures} {
  puts "Clock arrival ($mode, $corner): $failures items failed"
  exit 1
}
puts "Clock arrival ($mode, $corner): done"
