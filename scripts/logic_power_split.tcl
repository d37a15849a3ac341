source $::env(SCRIPTS_DIR)/load.tcl

# LAYOUT AND MODES

foreach name {LOGIC_POWER_STAGE LOGIC_POWER_CELLS DONT_USE_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL logic power: $name is not set"
    exit 1
  }
}
set stage $::env(LOGIC_POWER_STAGE)
foreach file [list $stage.odb $stage.sdc $stage.spef] {
  if {![file exists $::env(RESULTS_DIR)/$file]} {
    puts "FAIL logic power: no $file in $::env(RESULTS_DIR)"
    exit 1
  }
}
load_design $stage.odb $stage.sdc
source [file join [file dirname [info script]] .. flow modes.tcl]
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/$stage.spef
}
set slow [sta::find_scene slow]
if {$slow eq "NULL" || $slow eq ""} {
  puts "FAIL logic power: no scene slow"
  exit 1
}

# A pin's slack_max is its worst over the four scenes. Under the fast
# scenes' worst setup, printed here, that is the slow corner's.
foreach scene [sta::scenes] {
  puts [format "Worst setup %-10s %8.1f ps" [$scene name] [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-9} {
  puts "FAIL logic power: the constraints' time unit is not ps"
  exit 1
}

# WEAKER MASTERS

# A master's drive is the whole number after its last x (BUFx12f is 12).
# Fractional drives (x1p5, xp33) are among the DONT_USE_CELLS patterns, and
# no master that these name is offered.
proc barred {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc drive_parts {name} {
  if {[regexp {^(.+)x([0-9]+)([A-Za-z]*)_ASAP7_75t_([A-Z]+)$} $name -> family drive suffix vt]} {
    return [list $family $drive $suffix $vt]
  }
  return {}
}

set families {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    set parts [drive_parts $name]
    if {$parts ne {} && ![barred $name]} {
      lassign $parts family drive suffix vt
      dict lappend families $family/$vt [list $drive $suffix [$master getWidth] $name]
    }
  }
}

proc lib_cell {name} {
  return [lindex [get_lib_cells -quiet */$name] 0]
}

# The strongest master below this one's drive that the timer takes as the
# same function. Between equal drives the same suffix wins, then the
# narrower cell.
proc weaker_master {name} {
  set parts [drive_parts $name]
  if {$parts eq {}} {
    return "-"
  }
  lassign $parts family drive suffix vt
  foreach entry [expr {[dict exists $::families $family/$vt] ? [dict get $::families $family/$vt] : {}}] {
    lassign $entry other_drive other_suffix width other
    if {$other_drive >= $drive || ![sta::equiv_cells [lib_cell $name] [lib_cell $other]]} {
      continue
    }
    lappend candidates [list $other_drive [expr {$other_suffix eq $suffix}] [expr {-$width}] $other]
  }
  if {![info exists candidates]} {
    return "-"
  }
  set candidates [lsort -real -index 2 $candidates]
  set candidates [lsort -integer -index 1 $candidates]
  set candidates [lsort -integer -index 0 $candidates]
  return [lindex $candidates end 3]
}

# CLOCK SOURCES

# From a clock input up through buffers, inverters and gates to the port:
# the first gate on the way and the port. A cell with more than one input
# that is not a gate ends the trace with no port.
proc clock_input {inst} {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} {
    return $clock
  }
  set inputs [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set iterm
  }]
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

proc clock_source {iterm} {
  set gate "-"
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
        break
      }
    }
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [list $gate [expr {[llength $ports] ? [[lindex $ports 0] getName] : "-"}]]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && $gate eq "-"} {
      set gate [$inst getName]
    }
    set input [clock_input $inst]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list $gate -]
}

# CELLS

proc ps_or_untimed {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    puts "FAIL logic power: slack [get_full_name $pin] reads '$slack'"
    exit 1
  }
  return [expr {abs($slack) < 1e6 ? $slack : "untimed"}]
}

set table [open $::env(LOGIC_POWER_CELLS) w]
puts $table [join {instance master class slack_ps clock root weaker slvt inputs outputs} \t]
set counts {}
set masters {}
set timed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} {
    continue
  }
  if {![dict exists $masters $master_name]} {
    set cell [lib_cell $master_name]
    if {$cell eq ""} {
      puts "FAIL logic power: no Liberty cell for $master_name"
      exit 1
    }
    dict set masters $master_name sequential [get_property $cell is_sequential]
  }

  set slack untimed
  set is_clock 0
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {[get_property $pin clocks] ne ""} {
        set is_clock 1
      }
      set pin_slack [ps_or_untimed $pin]
      if {$pin_slack ne "untimed" && ($slack eq "untimed" || $pin_slack < $slack)} {
        set slack $pin_slack
      }
      set load [[get_nets -of_objects $pin] capacitance $slow max]
      lappend outputs [format "%s:%.3f" $pin_name [expr {$load * 1e15}]]
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [format "%s:%.1f" $pin_name [get_property $pin slew_max]]
    }
  }
  if {$slack ne "untimed"} {
    incr timed
    set slack [format %.1f $slack]
  }

  set clock "-"
  set root "-"
  set weaker "-"
  set slvt "-"
  if {$is_clock} {
    set class clock
    set input [clock_input $inst]
    if {$input ne "NULL"} {
      set root [lindex [clock_source $input] 1]
    }
  } elseif {[dict get $masters $master_name sequential]} {
    set class register
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      puts "FAIL logic power: register [$inst getName] has no connected CLK pin"
      exit 1
    }
    lassign [clock_source $clock_pin] gate root
    set clock [expr {$gate eq "-" ? "free-running" : "gated"}]
  } else {
    set class combinational
    if {![dict exists $masters $master_name weaker]} {
      dict set masters $master_name weaker [weaker_master $master_name]
    }
    set weaker [dict get $masters $master_name weaker]
    set slvt [expr {[string match *_SL $master_name] ? "yes" : "no"}]
  }
  if {$class ne "combinational"} {
    set inputs {}
    set outputs {}
  }
  dict incr counts $class
  puts $table [join [list [string map {\\ {}} [$inst getName]] $master_name $class $slack $clock $root $weaker $slvt \
    [expr {$inputs eq {} ? "-" : [join $inputs ,]}] [expr {$outputs eq {} ? "-" : [join $outputs ,]}]] \t]
}
close $table

if {$timed == 0 || ![dict exists $counts combinational]} {
  puts "FAIL logic power: no timed cell or no combinational cell in $stage"
  exit 1
}
dict for {class count} $counts {
  puts [format "Cells %-14s %6d" $class $count]
}
puts "Cells written to $::env(LOGIC_POWER_CELLS)"
