set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# PORT LISTS

# Each pattern takes its ports in bus order, south to north. Every signal port
# must fall in exactly one group.
set west_south {
  {scan_in\[[0-7]\]}
  apb_psel apb_penable apb_pwrite {apb_paddr\[.*\]} {apb_pwdata\[.*\]}
  {apb_prdata\[.*\]} apb_pready apb_pslverr apb_irq
  pclk presetn
}
set west_north {
  rst_n
  s_axis_pix_tvalid s_axis_pix_tuser s_axis_pix_tlast {s_axis_pix_tdata\[.*\]} s_axis_pix_tready
  scan_en test_mode
  {scan_in\[([89]|1[0-5])\]}
}
set east {
  {scan_out\[[0-7]\]}
  m_axis_out0_tvalid m_axis_out0_tuser m_axis_out0_tlast {m_axis_out0_tdata\[.*\]}
  m_axis_out1_tvalid m_axis_out1_tuser m_axis_out1_tlast {m_axis_out1_tdata\[.*\]}
  {scan_out\[([89]|1[0-5])\]}
}

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}

proc pins_select {patterns ports taken_name} {
  upvar $taken_name taken
  set selected {}
  foreach pattern $patterns {
    set matches {}
    foreach port $ports {
      if {[regexp "^${pattern}\$" $port] && ![dict exists $taken $port]} {
        set index 0
        regexp {\[([0-9]+)\]$} $port -> index
        lappend matches [list $port $index]
        dict set taken $port 1
      }
    }
    if {$matches eq {}} {
      utl::error FLW 921 "No port matches $pattern."
    }
    foreach match [lsort -integer -index 1 $matches] {
      lappend selected [lindex $match 0]
    }
  }
  return $selected
}

set taken [dict create clk 1]
set south_ports [pins_select $west_south $signal_ports taken]
set north_ports [pins_select $west_north $signal_ports taken]
set east_ports [pins_select $east $signal_ports taken]
foreach port $signal_ports {
  if {![dict exists $taken $port]} {
    utl::error FLW 922 "Port $port has no place in the pin plan."
  }
}

# PLACEMENT

# Pins spread evenly over the core's height, and the die edge snaps each one to
# the nearest free M4 track.
set layer $::env(IO_PLACER_H)
set west_x [expr {double([$die xMin]) / $dbu}]
set east_x [expr {double([$die xMax]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu + 1.0}]
set top [expr {double([$core yMax]) / $dbu - 1.0}]
set middle [expr {($bottom + $top) / 2}]
set clock_gap 2.0

proc pins_spread {ports x low high layer} {
  set count [llength $ports]
  set pitch [expr {($high - $low) / $count}]
  set y [expr {$low + $pitch / 2}]
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

place_pin -pin_name clk -layer $layer -location [list $west_x $middle] -force_to_die_boundary
pins_spread $south_ports $west_x $bottom [expr {$middle - $clock_gap}] $layer
pins_spread $north_ports $west_x [expr {$middle + $clock_gap}] $top $layer
pins_spread $east_ports $east_x $bottom $top $layer

puts "Pins: [expr {[llength $south_ports] + [llength $north_ports] + 1}] on the west edge, [llength $east_ports] on the east edge"
