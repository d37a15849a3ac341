source [file join [file dirname [info script]] read_layout.tcl]

# ONE CORNER

foreach name {CLOCK_SDC SLOW_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL port skew: $name is not set"
    exit 1
  }
}
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS

set spef_file [expr {[info exists ::env(FINAL_SPEF)] ? $::env(FINAL_SPEF) : ""}]
if {$spef_file ne "" && [file exists $spef_file]} {
  read_spef $spef_file
  set parasitics "extracted ([file tail $spef_file])"
} elseif {![catch {estimate_parasitics -global_routing}]} {
  set parasitics "estimated from the global route"
} else {
  puts "FAIL port skew: no SPEF and no global route to estimate from"
  exit 1
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# PORT REGISTERS

# The registers that capture from a budgeted input port or launch to a
# budgeted output port, by interface: the pixel and writer ports on clk and
# the APB ports on pclk. A port's skew is the largest distance of such a
# register's late clock arrival from their mean.
set interfaces {clk {s_axis_pix_* m_axis_*} pclk {apb_*}}
set failures 0
dict for {clock patterns} $interfaces {
  set inputs [get_ports -quiet [lmap pattern $patterns {set pattern}] -filter "direction==input"]
  set outputs [get_ports -quiet [lmap pattern $patterns {set pattern}] -filter "direction==output"]
  set cells {}
  if {$inputs ne {}} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      if {[get_property -quiet $pin is_port]} continue
      lappend cells [get_name [get_cells -of_objects $pin]]
    }
  }
  if {$outputs ne {}} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {[get_property -quiet $pin is_port]} continue
      lappend cells [get_name [get_cells -of_objects $pin]]
    }
  }
  set arrivals {}
  foreach name [lsort -unique $cells] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells $name] ref_name]]} {
      continue
    }
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq "" || [lmap c [get_property $pin clocks] {get_name $c}] ne $clock} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
      continue
    }
    lappend arrivals [list $late $name]
  }
  if {$arrivals eq {}} {
    puts "FAIL port skew: no port register on $clock"
    incr failures
    continue
  }
  set lates [lmap entry $arrivals {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  set worst [lindex $arrivals 0]
  foreach entry $arrivals {
    if {abs([lindex $entry 0] - $mean) > abs([lindex $worst 0] - $mean)} {
      set worst $entry
    }
  }
  puts [format "FIGURE port_skew_%s_ps %.1f, %s at %.1f, mean %.1f, %d port registers, parasitics %s" $clock \
    [expr {abs([lindex $worst 0] - $mean)}] [lindex $worst 1] [lindex $worst 0] $mean [llength $arrivals] $parasitics]
}
if {$failures} {
  exit 1
}
