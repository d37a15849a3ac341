source [file join [file dirname [info script]] read_layout.tcl]

# ONE CORNER

foreach name {CLOCK_CORNER CLOCK_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL macro clocks: $name is not set"
    exit 1
  }
}
set corner $::env(CLOCK_CORNER)
set lib_key "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($lib_key)] || ![file exists $::env(CLOCK_SDC)]} {
  puts "FAIL macro clocks: no Liberty list $lib_key or no SDC $::env(CLOCK_SDC)"
  exit 1
}
define_corners $corner
foreach lib $::env($lib_key) {
  read_liberty -corner $corner $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

set spef_file [expr {[info exists ::env(FINAL_SPEF)] ? $::env(FINAL_SPEF) : ""}]
if {$spef_file ne "" && [file exists $spef_file]} {
  read_spef $spef_file
  set parasitics "extracted ([file tail $spef_file])"
} elseif {![catch {estimate_parasitics -global_routing}]} {
  set parasitics "estimated from the global route"
} else {
  puts "FAIL macro clocks: no SPEF and no global route to estimate from"
  exit 1
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# The macro's own limit on its clock pins' transition
set pin_slew_limit 227.0

proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc pin_slew {pin} {
  set rise [pin_time $pin slew_max_rise]
  set fall [pin_time $pin slew_max_fall]
  if {$rise eq "" || $fall eq ""} {
    return ""
  }
  return [expr {max($rise, $fall)}]
}

# REGISTERS AROUND EACH MACRO

# The registers that launch into a macro's inputs on each port and those that
# capture its read word, each at its active edge's late arrival. A pin's
# offset is its arrival less the mean of the registers on its port.
proc register_arrivals {pins direction} {
  if {$direction eq "in"} {
    set ends [get_fanin -to $pins -startpoints_only -only_cells]
  } else {
    set ends [get_fanout -from $pins -endpoints_only -only_cells]
  }
  set arrivals {}
  foreach cell $ends {
    set master [get_property [get_property $cell liberty_cell] name]
    if {![regexp {^(SDF|DFF)([HL])} $master -> family level]} {
      continue
    }
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    set edge [expr {$level eq "H" ? "rise" : "fall"}]
    set arrival [pin_time $clock_pin arrival_max_$edge]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

puts "Macro clocks, corner $corner, parasitics $parasitics, times in ps"
puts [format "%-36s %5s %7s %8s %8s %8s %8s" macro pin slew arrival launch capture offset]
set failures 0
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  set read_launch [register_arrivals [get_pins "$name/ren_in $name/raddr_in*"] in]
  set capture [register_arrivals [get_pins $name/rdata_out*] out]
  set write_launch [register_arrivals [get_pins "$name/wen_in $name/waddr_in* $name/wdata_in*"] in]
  set arrival_of {}
  foreach pin_name {rclk wclk} {
    set pin [get_pins $name/$pin_name]
    set slew [pin_slew $pin]
    set arrival [pin_time $pin arrival_max_rise]
    if {$slew eq "" || $arrival eq ""} {
      puts "FAIL macro clocks: $name/$pin_name has no clock arrival or transition"
      incr failures
      continue
    }
    dict set arrival_of $pin_name $arrival
    if {$pin_name eq "rclk"} {
      set launch $read_launch
      set captures $capture
    } else {
      set launch $write_launch
      set captures {}
    }
    set neighbours [concat $launch $captures]
    if {$launch eq {}} {
      puts "FAIL macro clocks: no clocked register found launching into $name on $pin_name"
      incr failures
      continue
    }
    set launch_mean [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
    set capture_mean [expr {$captures eq {} ? "-" : [format %.1f [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]]}]
    set mean [expr {[tcl::mathop::+ {*}$neighbours] / [llength $neighbours]}]
    puts [format "%-36s %5s %7.1f %8.1f %8.1f %8s %+8.1f" $name $pin_name $slew $arrival \
      $launch_mean $capture_mean [expr {$arrival - $mean}]]
    puts [format "FIGURE macro_clock_%s_%s_%s slew %.1f arrival %.1f offset %+.1f" $name $pin_name $corner \
      $slew $arrival [expr {$arrival - $mean}]]
    if {$slew > $pin_slew_limit} {
      puts [format "FAIL macro clocks: %s/%s transition %.1f ps over the macro's %.0f ps" $name $pin_name \
        $slew $pin_slew_limit]
      incr failures
    }
  }

  # The histogram banks launch on rclk and capture on wclk around the loop.
  if {[string match *u_hist_bank* $name] && [dict size $arrival_of] == 2} {
    set skew [expr {[dict get $arrival_of wclk] - [dict get $arrival_of rclk]}]
    puts [format "FIGURE histogram_clock_skew_%s_%s wclk - rclk %+.1f" $name $corner $skew]
  }
}
if {$macros == 0} {
  puts "FAIL macro clocks: no macro in the layout"
  incr failures
}
if {$failures} {
  puts "Macro clocks ($corner): $failures items failed"
  exit 1
}
puts "Macro clocks ($corner): $macros macros, done"
