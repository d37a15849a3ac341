source [file join [file dirname [info script]] read_layout.tcl]

# SLACK AND CLOCK ARRIVAL FOR AN ECO

# One corner and one mode of one layout, in a session of its own: for every
# net of a list, the worst setup and hold slack over the paths through its
# pins, and the clock arrival at every register and macro clock pin. The
# ECO's table compares such files before and after the change.

foreach name {ECO_CORNER ECO_MODE_SDC ECO_NETS ECO_TIMING_OUT FINAL_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL eco timing: $name is not set"
    exit 1
  }
}
set corner $::env(ECO_CORNER)
set lib_key "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($lib_key)] || ![file exists $::env(FINAL_SPEF)] || ![file exists $::env(ECO_NETS)]} {
  puts "FAIL eco timing: no Liberty list $lib_key, SPEF $::env(FINAL_SPEF) or net list $::env(ECO_NETS)"
  exit 1
}

define_corners $corner
foreach lib $::env($lib_key) {
  read_liberty -corner $corner $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1

read_sdc $::env(ECO_MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_SPEF)

proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    return $slack
  }
  return ""
}

set out [open $::env(ECO_TIMING_OUT) w]
puts $out "# corner $corner, constraints $::env(ECO_MODE_SDC), layout $layout_file"

# NETS
set missing 0
set nets [split [string trim [read [open $::env(ECO_NETS)]]] "\n"]
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $out "net $name absent"
    continue
  }
  set setup ""
  set hold ""
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    foreach side {max min} {
      set slack [pin_slack $pin $side]
      if {$slack eq ""} {
        continue
      }
      if {$side eq "max" && ($setup eq "" || $slack < $setup)} {
        set setup $slack
      }
      if {$side eq "min" && ($hold eq "" || $slack < $hold)} {
        set hold $slack
      }
    }
  }
  puts $out [format "net %s setup %s hold %s" $name \
    [expr {$setup eq "" ? "untimed" : [format %.1f $setup]}] [expr {$hold eq "" ? "untimed" : [format %.1f $hold]}]]
}

# ENDPOINTS

# Registers by the name that synthesis gave them, before its cell suffix
foreach register [expr {[info exists ::env(ECO_ENDPOINTS)] ? $::env(ECO_ENDPOINTS) : {}}] {
  set pin ""
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {$name eq $register || [string first "$register\$" $name] == 0} {
      set pin [sta::db_to_sta_pin [$inst findITerm D]]
      break
    }
  }
  if {$pin eq ""} {
    puts "FAIL eco timing: no register $register with a D pin"
    exit 1
  }
  set name "$register/D"
  set setup [pin_slack $pin max]
  set hold [pin_slack $pin min]
  puts $out [format "endpoint %s setup %s hold %s" $name \
    [expr {$setup eq "" ? "untimed" : [format %.1f $setup]}] [expr {$hold eq "" ? "untimed" : [format %.1f $hold]}]]
}

# CLOCK ARRIVAL
set sinks 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {CLK rclk wclk}} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    puts $out [format "clk %s %.2f" [get_full_name $pin] $arrival]
    incr sinks
  }
}
close $out
if {$sinks == 0} {
  puts "FAIL eco timing: no clock pin has an arrival"
  exit 1
}
puts "eco timing: [llength $nets] nets and $sinks clock pins at $corner written to $::env(ECO_TIMING_OUT)"
