lassign $argv out_dir segments threads sdc_file liberty
set sources [lrange $argv 5 end]
set top tone_engine

set_thread_count $threads

# LIBRARIES

# The first file sets the units, so the list starts with LVT and ends with
# the macro view, whose units differ.
read_liberty {*}$liberty

# WIRES

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# CELL CHOICE

# The layout flow bars the weak xp cells, and the scan swap needs a scan twin
# for every flop: DFFHQx4, DFFLQx4 and the set/reset flop have none.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# DESIGN

read_rtl -top $top -parameter CURVE_SEGMENTS=$segments -blackbox fakeregfile_128x64 $sources

# REGISTERS

# Registers keep their RTL names and polarity, and equal or constant ones are
# not merged, so the sign-off RTL check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers

# Priority chains written as loops are rebuilt as trees. The knot read-back
# loop is 390 choices deep at 64 segments and misses the clock by 3 ns as written.
set_design_rules -same_polarity -rebuild {chains choices}

# CONSTRAINTS

# The port delays come from the sign-off helper, which read_sdc may only
# source from a folder named here. Without it the port delays go missing.
read_sdc -read_dir /opt/signoff $sdc_file

# The raw resets reach every flop through the reset bypass cell, and their
# bound from the SDC put that cell's output near 3.9 ns in the layout estimate.
# Synthesis then took the clock as missed and relaxed every path (worst slack
# -49.7 ps against +4.9 ps without it). The bound is left to layout and
# sign-off.
set_false_path -from [get_ports {rst_n presetn}]

# SYNTHESIS

# Trees on nets with many data pins are built here rather than left to layout,
# so the path report reads close to placement. The extra 5% late derate leaves
# room for what layout loses.
set_layout_estimate -figures {pin_trees 4 derate 0.05}

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

# NETLIST

write_netlist $out_dir/$top.v

# REPORTS

report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 10 -digits 1 > $out_dir/paths.rpt
report_check_types > $out_dir/design_rules.rpt

# HISTOGRAM LOOP

# The read-modify-write loop from the bank read through H1 into the H2 count
# has no pipeline slack, so it is reported on its own.
set h2_count [get_cells u_histogram.h2_count*]
if {![llength $h2_count]} {
    puts stderr "no H2 count registers found"
    exit 1
}
report_checks -to $h2_count -path_count 3 -digits 1 > $out_dir/histogram_loop.rpt

# CELL MIX

set counts [dict create total 0 flops 0 clock_gates 0 buffers 0 inverters 0 macros 0 LVT 0 SLVT 0]
set areas [dict create total 0.0 LVT 0.0 SLVT 0.0 macros 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    dict incr counts total
    dict set areas total [expr {[dict get $areas total] + $area}]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        continue
    }
    switch -glob $master {
        DFF* { dict incr counts flops }
        ICG* { dict incr counts clock_gates }
        BUF* - HB* { dict incr counts buffers }
        INV* { dict incr counts inverters }
    }
    set vt [expr {[string match *_SL $master] ? "SLVT" : "LVT"}]
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt] + $area}]
}
set slvt_share [expr {100.0 * [dict get $counts SLVT] / ([dict get $counts total] - [dict get $counts macros])}]

set report [open $out_dir/cell_mix.rpt w]
puts $report "CURVE_SEGMENTS $segments"
puts $report [format "%-12s %8s %12s" kind cells area_um2]
foreach kind {total flops clock_gates buffers inverters macros LVT SLVT} {
    set area [expr {[dict exists $areas $kind] ? [format %.1f [dict get $areas $kind]] : "-"}]
    puts $report [format "%-12s %8d %12s" $kind [dict get $counts $kind] $area]
}
puts $report [format "SLVT share of standard cells %.1f%%" $slvt_share]
puts $report [format "worst setup slack %.1f ps, ideal clocks" [worst_slack -max]]
close $report

# The Vt budget allows SLVT on a quarter of the standard cells at most.
if {$slvt_share > 25.0} {
    puts stderr "SLVT share $slvt_share% is over the 25% budget"
    exit 1
}
