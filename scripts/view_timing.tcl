# SIDES

# The model side reads the abstract and one Liberty model, with the block as
# the only instance of a parent. The block side reads the routed block and
# its parasitics. Both get the same clocks at the ports, no external delay,
# and the same input slew and output load.
foreach name {VIEW_SIDE VIEW_CORNER VIEW_TABLE VIEWS_DIR VIEW_NAME VIEW_CLK_PERIOD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL views: $name is not set"
    exit 1
  }
}
set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set macro $::env(VIEW_NAME)
set suffix [dict get {slow ss fast ff} $corner]

if {$side eq "model"} {
  set model $views/${macro}_$suffix.lib
  set netlist $views/$macro.v
  foreach file [list $model $netlist $views/$macro.lef] {
    if {![file exists $file]} {
      puts "FAIL views: no $file"
      exit 1
    }
  }
  read_lef $::env(TECH_LEF)
  read_lef $views/$macro.lef
  read_liberty $model
  if {[llength [get_lib_cells -quiet */$macro]] != 1} {
    puts "FAIL views: $model has no cell $macro"
    exit 1
  }

  # The parent holds the block as its only instance, with the block's ports.
  set declarations {}
  set connections {}
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set header [string range $text 0 [string first ";\n wire" $text]]
  foreach {match direction range port} [regexp -all -inline -line \
      {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $header] {
    lappend declarations "  $direction $range$port;"
    lappend connections ".$port\($port\)"
  }
  if {[llength $connections] < 20} {
    puts "FAIL views: only [llength $connections] ports found in $netlist"
    exit 1
  }
  set parent [file join [file dirname $::env(VIEW_TABLE)] parent.v]
  set channel [open $parent w]
  puts $channel "module parent ([join [lmap connection $connections {regsub {^\.([^(]+)\(.*} $connection {\1}}] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $macro u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $parent
  link_design parent
} elseif {$side eq "block"} {
  set lib_key "[string toupper $corner]_LIB_FILES"
  foreach lib $::env($lib_key) {
    read_liberty $lib
  }
  read_db $::env(FINAL_LAYOUT)
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $::env(FINAL_SPEF)
} else {
  puts "FAIL views: VIEW_SIDE is $side, not model or block"
  exit 1
}

# CONSTRAINTS

# The core clock at the grade's period, in ps.
create_clock -name clk -period $::env(VIEW_CLK_PERIOD) [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_groups -asynchronous -group clk -group pclk

# The parent's clocks are propagated, so the model's clock tree paths add the
# block's insertion as the block's own tree does.
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The block's own timing carries its constraints' derates. The model holds
# them in its input checks, and the parent derates its cell delays, which
# reach only the clock to output arcs, as any other cell's.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$side eq "block"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
}
set pixel_inputs [get_ports {s_axis_pix_tdata* s_axis_pix_tvalid s_axis_pix_tuser s_axis_pix_tlast}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set writer_outputs [get_ports m_axis_*]
set_input_delay 0 -clock clk $pixel_inputs
set_input_delay 0 -clock pclk $apb_inputs
set_output_delay 0 -clock clk $writer_outputs
set_input_transition 10 [all_inputs]
set_load 4 [all_outputs]

# PORTS

set table [open $::env(VIEW_TABLE) w]
puts $table "# side $side corner $corner, slack in ps"
foreach {group ports} [list pixel $pixel_inputs apb $apb_inputs writer $writer_outputs] {
  foreach port [get_ports $ports] {
    set name [get_full_name $port]
    set row "$group $name"
    foreach check {max min} {
      if {$group eq "writer"} {
        set paths [find_timing_paths -path_delay $check -to $port -group_path_count 1]
      } else {
        set paths [find_timing_paths -path_delay $check -from $port -group_path_count 1]
      }
      if {[llength $paths] == 0} {
        lappend row unconstrained
      } else {
        lappend row [format %.1f [get_property [lindex $paths 0] slack]]
      }
    }
    puts $table $row
  }
}
close $table
puts "Views: port table written to $::env(VIEW_TABLE)"
