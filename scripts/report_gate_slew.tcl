source [file join [file dirname [info script]] read_layout.tcl]

# SLOW CORNER

foreach name {CLOCK_SDC FINAL_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL gate slew: $name is not set or names no file"
    exit 1
  }
}
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_SPEF)
set pattern [expr {[info exists ::env(GATE_PATTERN)] ? $::env(GATE_PATTERN) : "*"}]

proc pin_slew {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
      return ""
    }
    set slew [expr {max($slew, $value)}]
  }
  return $slew
}

# GATED CLOCKS

# Below each clock gate, through clock buffers, the worst transition at a
# register clock pin, and at any pin of the gated net and its buffers, in ps.
set worst {}
set failures 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set nets [list [[$inst findITerm GCLK] getNet]]
  set gate_worst 0.0
  set gate_pin ""
  set net_worst 0.0
  set sinks 0
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set sink 0
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      } else {
        set sink 1
        incr sinks
      }
      set slew [pin_slew $iterm]
      if {$slew eq ""} {
        puts "FAIL gate slew: no slew at [$load getName]/[[$iterm getMTerm] getName]"
        incr failures
        continue
      }
      set net_worst [expr {max($net_worst, $slew)}]
      if {$sink && $slew > $gate_worst} {
        set gate_worst $slew
        set gate_pin "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$sinks == 0} {
    continue
  }
  lappend worst [list [$inst getName] $gate_worst $sinks $gate_pin $net_worst]
}
if {$worst eq {}} {
  puts "FAIL gate slew: no clock gate with registers below it"
  exit 1
}

set worst [lsort -real -decreasing -index 1 $worst]
lassign [lindex $worst 0] name slew sinks pin
puts [format "FIGURE gated_clock_slew_ps %.1f at register clock pins, worst of %d gates, below %s at %s" \
  $slew [llength $worst] $name $pin]
set net_worst [tcl::mathfunc::max {*}[lmap item $worst {lindex $item 4}]]
puts [format "FIGURE gated_net_slew_ps %.1f at any pin below a gate" $net_worst]
foreach item $worst {
  lassign $item name slew sinks pin net_slew
  if {[string match $pattern $name]} {
    puts [format "FIGURE gate_slew_ps %.1f at %d register clock pins, %.1f at any pin, %s" $slew $sinks $net_slew $name]
  }
}
if {$failures} {
  puts "Gate slew: $failures items failed"
  exit 1
}
puts "Gate slew: done"
