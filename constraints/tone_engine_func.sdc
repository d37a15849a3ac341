# CLOCKS

create_clock -name clk -period 941 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST CONTROLS

# Scan shift is off in function.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use in function.
set_case_analysis 0 [get_ports test_mode]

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

# PIXEL INPUT (clk)

set outside [at_mean_arrival clk]
set pixel_inputs [get_ports {s_axis_pix_tdata* s_axis_pix_tvalid s_axis_pix_tuser s_axis_pix_tlast}]
set_input_delay {*}$outside -max 376 $pixel_inputs
set_input_delay {*}$outside -min 0 $pixel_inputs
set_output_delay {*}$outside -max 376 [get_ports s_axis_pix_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_pix_tready]

# WRITER PORTS (clk)

set_output_delay {*}$outside -max 425 [get_ports m_axis_*]
set_output_delay {*}$outside -min 0 [get_ports m_axis_*]

# APB (pclk)

set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$outside -max 2500 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 2500 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# CROSSINGS BETWEEN clk AND pclk

# Every crossing ends in a synchronizer or carries words held while a
# synchronized qualifier guards them (the APB words with the request, the read
# data and error with the acknowledge). One core period keeps the held words
# settled well before the qualifier is seen.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same bound towards the core.
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same towards the core.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ASYNCHRONOUS INPUTS

# The raw resets reach only the first stage of their synchronizers while
# test_mode is low. They have no input delay, and the bound keeps the wire
# to that stage short.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# scan_in reaches only the scan inputs of the flops, which scan_en = 0
# deselects in function. It is timed in shift and only bounded here.
set_max_delay 941 -ignore_clock_latency -from [get_ports scan_in*]
# Untimed in function for the same reason.
set_false_path -hold -from [get_ports scan_in*]

# SCAN OUTPUTS

# The tester reads scan_out only in shift, where it is timed.
set_false_path -to [get_ports scan_out*]
