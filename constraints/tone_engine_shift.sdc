# CLOCKS

create_clock -name clk -period 5000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST CONTROLS

# Every chain shifts.
set_case_analysis 1 [get_ports scan_en]
# test_mode stays high for the whole test, so the raw resets drive their
# domains directly and the synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT DRIVE AND LOAD

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT DELAY REFERENCE

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# clk PORTS

set outside [at_mean_arrival clk]
set core_inputs [get_ports {rst_n s_axis_pix_tdata* s_axis_pix_tvalid s_axis_pix_tuser s_axis_pix_tlast}]
set core_outputs [get_ports {s_axis_pix_tready m_axis_*}]
set_input_delay {*}$outside -max 2500 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 2500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# pclk PORTS

set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$outside -max 2500 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 2500 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# SCAN PORTS (clk)

# The stitching gives chains 0 to 14 to clk and chain 15 to pclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2500 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 2500 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# SCAN PORTS (pclk)

set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# CROSSINGS BETWEEN clk AND pclk

# Paths between the clocks end in a synchronizer or carry held words that a
# synchronized qualifier guards. One shift period bounds them all.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same bound towards the core.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# As in function, the clocks are unrelated, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same towards the core.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
