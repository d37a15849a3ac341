source [file join [file dirname [info script]] read_layout.tcl]

# COPY PATHS OF THE REGISTER FILE

# Every copy path of the register file at one corner: a knot's shadow flop to
# its curve's active copy, the matrix coefficients', the window's and the
# route's. For each: the launch and capture clock arrival, the skew (capture
# less launch), the clock tree level where the two clock paths part, the
# reconvergence credit, the library hold time and the hold slack. The
# summary gives each group's worst and median and a histogram of the skew.
#
# The check: a copy path whose skew less its credit exceeds COPY_SKEW_LIMIT
# (ps) needs hold padding at the routed ECO's margin. More than COPY_OVER_MAX
# such paths fail it. Without COPY_SKEW_LIMIT it only reports.
#
# The same session reports the ends that are not copy paths but set the
# worst hold: the SRAM write-data, address and enable pins behind gated
# macro clocks, the pixel input's registers and the output ports. With
# SIGNOFF_TSV, sign-off's table of slacks for the same mode and corner, each
# class's gap between sign-off's hold and this session's is given too.

foreach name {COPY_CORNER CLOCK_SDC COPY_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL copy paths: $name is not set"
    exit 1
  }
}
set corner $::env(COPY_CORNER)
set lib_key "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($lib_key)] || ![file exists $::env(CLOCK_SDC)]} {
  puts "FAIL copy paths: no Liberty list $lib_key or no SDC $::env(CLOCK_SDC)"
  exit 1
}
define_corners $corner
foreach lib $::env($lib_key) {
  read_liberty -corner $corner $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed layout is timed with its SPEF or, with COPY_EXTRACT, extracted
# here as the routed ECO extracts it before its repair; an earlier stage on
# the global route's wires, or the placement's before the global route.
set spef_file [expr {[info exists ::env(FINAL_SPEF)] ? $::env(FINAL_SPEF) : ""}]
set extract [expr {[info exists ::env(COPY_EXTRACT)] && $::env(COPY_EXTRACT) ne ""}]
if {$spef_file ne ""} {
  if {![file exists $spef_file]} {
    puts "FAIL copy paths: no SPEF at $spef_file"
    exit 1
  }
  read_spef $spef_file
  set parasitics "extracted ([file tail $spef_file])"
} elseif {$extract} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef_file "[file rootname $::env(COPY_TABLE)].spef"
  write_spef $spef_file
  read_spef $spef_file
  set parasitics "extracted here, as the routed ECO does before its repair"
} elseif {![catch {estimate_parasitics -global_routing}]} {
  set parasitics "estimated from the global route"
} elseif {![catch {estimate_parasitics -placement}]} {
  set parasitics "estimated from the placement"
} else {
  puts "FAIL copy paths: no SPEF, no extraction asked and no wires to estimate from"
  exit 1
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
puts "Copy paths, corner $corner, parasitics $parasitics, constraints [file tail $::env(CLOCK_SDC)]"

# CLOCK PATHS

# The nets from a clock pin up to the clk port, through buffers, inverters
# and gates, nearest first.
proc clock_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lappend nets $net
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
        break
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $nets
}

# The level where two clock paths part: the count of cells from the clk port
# down to and including the driver of the last net that they share.
proc part_level {launch_nets capture_nets} {
  set launch [lreverse $launch_nets]
  set capture [lreverse $capture_nets]
  set shared 0
  foreach a $launch b $capture {
    if {$a eq "" || $b eq "" || $a ne $b} {
      break
    }
    incr shared
  }
  return [expr {$shared - 1}]
}

# COPY PATHS

# group, capture pins: the active copies' D pins. The launch is whatever
# reaches each through its worst hold path, which the table names.
set groups {}
for {set curve 0} {$curve < 6} {incr curve} {
  dict set groups curve$curve [get_pins -quiet "u_register_file.g_curve\\\[$curve\\\].active*/D"]
}
dict set groups matrix [get_pins -quiet {u_register_file.matrix_active*/D}]
dict set groups window [get_pins -quiet {u_histogram_window.window_*/D}]
dict set groups route [get_pins -quiet {u_register_file.route_active*/D}]
set expected {curve0 650 curve1 650 curve2 650 curve3 650 curve4 650 curve5 650 matrix 99 window 2 route 2}
dict for {group pins} $groups {
  if {[llength $pins] < [dict get $expected $group]} {
    puts "FAIL copy paths: group $group has [llength $pins] capture pins, at least [dict get $expected $group] expected"
    exit 1
  }
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

set table [open $::env(COPY_TABLE) w]
puts $table "# Copy paths of the register file, corner $corner, parasitics $parasitics"
puts $table "# group launch capture launch_clk_ps capture_clk_ps skew_ps credit_ps part_level hold_time_ps slack_ps data_ps"
set rows {}
dict for {group pins} $groups {
  set paths [find_timing_paths -path_delay min -to $pins -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $paths] != [llength $pins]} {
    puts "FAIL copy paths: group $group has [llength $pins] capture pins and [llength $paths] timed paths"
    exit 1
  }
  foreach path $paths {
    set capture_pin [get_property $path endpoint]
    set launch_pin [get_property $path startpoint]
    set capture_inst [[sta::sta_to_db_pin $capture_pin] getInst]
    set launch_iterm [sta::sta_to_db_pin $launch_pin]
    if {$launch_iterm eq "NULL" || $launch_iterm eq ""} {
      puts "FAIL copy paths: [get_full_name $capture_pin] is reached from a port, [get_full_name $launch_pin]"
      exit 1
    }
    set launch_inst [$launch_iterm getInst]
    set launch_clock [$launch_inst findITerm CLK]
    set capture_clock [$capture_inst findITerm CLK]
    set launch_name [file dirname [get_full_name $launch_pin]]
    set capture_name [file dirname [get_full_name $capture_pin]]
    # The launch clock's early arrival at the flop, as the hold check takes it
    set launch_arrival [get_property [get_pins $launch_name/CLK] arrival_min_rise]
    if {![string is double -strict $launch_arrival] || abs($launch_arrival) > 1e6} {
      puts "FAIL copy paths: no clock arrival at $launch_name/CLK on the path to [get_full_name $capture_pin]"
      exit 1
    }
    set capture_arrival [ps [$path target_clk_arrival]]
    set data_delay [expr {[ps [$path data_arrival_time]] - $launch_arrival}]
    set credit [expr {-[ps [$path check_crpr]]}]
    set hold_time [ps [$path margin]]
    set slack [ps [$path slack]]
    set level [part_level [clock_nets $launch_clock] [clock_nets $capture_clock]]
    set skew [expr {$capture_arrival - $launch_arrival}]
    lappend rows [list $group $launch_name $capture_name $launch_arrival $capture_arrival \
      $skew $credit $level $hold_time $slack $data_delay]
    puts $table [format "%s %s %s %.1f %.1f %.1f %.1f %d %.1f %.1f %.1f" $group $launch_name \
      $capture_name $launch_arrival $capture_arrival $skew $credit $level $hold_time $slack $data_delay]
  }
}
close $table

# SUMMARY

proc median {values} {
  set sorted [lsort -real $values]
  set n [llength $sorted]
  if {$n == 0} {
    return 0
  }
  if {$n % 2} {
    return [lindex $sorted [expr {$n / 2}]]
  }
  return [expr {([lindex $sorted [expr {$n / 2 - 1}]] + [lindex $sorted [expr {$n / 2}]]) / 2.0}]
}

set limit [expr {[info exists ::env(COPY_SKEW_LIMIT)] && $::env(COPY_SKEW_LIMIT) ne "" ? $::env(COPY_SKEW_LIMIT) : ""}]
set margin [expr {[info exists ::env(COPY_HOLD_MARGIN)] && $::env(COPY_HOLD_MARGIN) ne "" ? $::env(COPY_HOLD_MARGIN) : 13.5}]
puts [format "%-7s %5s %14s %14s %12s %12s %10s %12s %9s" group paths "skew worst/med" "credit min/med" \
  "level min" "slack worst" "slack med" "under $margin" "over limit"]
set all_over 0
set all_under 0
set skews {}
foreach group [dict keys $groups] {
  set group_rows [lsearch -all -inline -index 0 $rows $group]
  set skew [lmap row $group_rows {lindex $row 5}]
  set credit [lmap row $group_rows {lindex $row 6}]
  set level [lmap row $group_rows {lindex $row 7}]
  set slack [lmap row $group_rows {lindex $row 9}]
  set under [llength [lmap value $slack {if {$value >= $margin} continue; set value}]]
  set over 0
  if {$limit ne ""} {
    foreach row $group_rows {
      if {[lindex $row 5] - [lindex $row 6] > $limit} {
        incr over
      }
    }
  }
  incr all_over $over
  incr all_under $under
  lappend skews {*}$skew
  puts [format "%-7s %5d %6.1f / %5.1f %6.1f / %5.1f %12d %12.1f %10.1f %12d %9s" $group [llength $group_rows] \
    [tcl::mathfunc::max {*}$skew] [median $skew] [tcl::mathfunc::min {*}$credit] [median $credit] \
    [tcl::mathfunc::min {*}$level] [tcl::mathfunc::min {*}$slack] [median $slack] $under \
    [expr {$limit eq "" ? "-" : $over}]]
}
puts [format "FIGURE copy_paths %d, skew worst %.1f median %.1f ps, credit median %.1f ps, under %.1f ps: %d" \
  [llength $rows] [tcl::mathfunc::max {*}$skews] [median $skews] \
  [median [lmap row $rows {lindex $row 6}]] $margin $all_under]
puts [format "Data path (clock to output and inverter) shortest %.1f median %.1f ps, library hold time median %.1f ps" \
  [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 10}]] [median [lmap row $rows {lindex $row 10}]] \
  [median [lmap row $rows {lindex $row 8}]]]

# Histogram of the skew in 5 ps bins
set bins {}
foreach value $skews {
  set bin [expr {int(floor($value / 5.0)) * 5}]
  dict incr bins $bin
}
puts "Skew histogram (capture less launch, ps):"
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "skew %4d to %4d: %5d %s" $bin [expr {$bin + 5}] [dict get $bins $bin] \
    [string repeat "#" [expr {([dict get $bins $bin] + 19) / 20}]]]
}

# OTHER ENDS

# SRAM inputs behind gated clocks, the pixel input's registers and the output
# ports, each with its worst hold slack here and, with sign-off's table, the
# gap between the two at the same end.
set signoff_slack {}
if {[info exists ::env(SIGNOFF_TSV)] && $::env(SIGNOFF_TSV) ne ""} {
  if {![file exists $::env(SIGNOFF_TSV)]} {
    puts "FAIL copy paths: no sign-off table at $::env(SIGNOFF_TSV)"
    exit 1
  }
  set tsv [open $::env(SIGNOFF_TSV)]
  while {[gets $tsv line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq "min"} {
      set end [lindex $fields 5]
      set value [expr {[lindex $fields 4] * 1000.0}]
      if {![dict exists $signoff_slack $end] || $value < [dict get $signoff_slack $end]} {
        dict set signoff_slack $end $value
      }
    }
  }
  close $tsv
  if {[dict size $signoff_slack] == 0} {
    puts "FAIL copy paths: no hold slack line in $::env(SIGNOFF_TSV)"
    exit 1
  }
}

# The gap matters at the ends that the ECO's margin reaches: those read here
# under this slack (ps).
set near 20.0

proc gated_macro_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

set classes [dict create \
  "SRAM inputs" [gated_macro_pins $block] \
  "pixel input registers" [get_pins -quiet u_pixel_input.*/D] \
  "output ports" [all_outputs] \
  "copy paths" [concat {*}[dict values $groups]]]
puts [format "%-22s %6s %12s %12s %22s %14s %10s" class ends "worst here" "sign-off" "gap worst/med/at its" \
  "gap under $near" "matched"]
dict for {class pins} $classes {
  if {$pins eq {}} {
    puts "FAIL copy paths: no end in class $class"
    exit 1
  }
  set worst ""
  set worst_end ""
  set gaps {}
  set signoff_worst ""
  set signoff_worst_gap ""
  set near_gaps {}
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    set name [get_full_name $pin]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end $name
    }
    if {[dict exists $signoff_slack $name]} {
      set theirs [dict get $signoff_slack $name]
      lappend gaps [expr {$slack - $theirs}]
      if {$slack < $near} {
        lappend near_gaps [expr {$slack - $theirs}]
      }
      if {$signoff_worst eq "" || $theirs < $signoff_worst} {
        set signoff_worst $theirs
        set signoff_worst_gap [expr {$slack - $theirs}]
      }
    }
  }
  if {$worst eq ""} {
    puts "FAIL copy paths: no timed end in class $class"
    exit 1
  }
  if {[dict size $signoff_slack] > 0 && $gaps eq {}} {
    puts "FAIL copy paths: no end of class $class in the sign-off table"
    exit 1
  }
  puts [format "%-22s %6d %12.1f %12s %22s %14s %10d   worst at %s" $class [llength $pins] $worst \
    [expr {$signoff_worst eq "" ? "-" : [format %.1f $signoff_worst]}] \
    [expr {$gaps eq {} ? "-" : [format "%.1f / %.1f / %.1f" [tcl::mathfunc::max {*}$gaps] [median $gaps] $signoff_worst_gap]}] \
    [expr {$near_gaps eq {} ? "-" : [format "%.1f (%d)" [tcl::mathfunc::max {*}$near_gaps] [llength $near_gaps]]}] \
    [llength $gaps] $worst_end]
}

# CHECK

if {$limit ne ""} {
  set allowed [expr {[info exists ::env(COPY_OVER_MAX)] && $::env(COPY_OVER_MAX) ne "" ? $::env(COPY_OVER_MAX) : 0}]
  if {$all_over > $allowed} {
    puts "FAIL copy paths: $all_over copy paths have skew less credit over $limit ps (at most $allowed allowed)"
    exit 1
  }
  puts "copy paths: $all_over copy paths over $limit ps of skew less credit, at most $allowed allowed"
}
