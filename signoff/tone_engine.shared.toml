# RELEASE 1.0 AND EVERY SPEED GRADE

# What the block's configurations share: the scan ports' budget in function,
# the macro, the scan that layout inserts, the structure allowances and the
# clock crossings. The RTL, bench and pins are the same in every grade.

# SCAN PORTS IN FUNCTION

# The limits give the scan ports a budget in shift only. Sign-off wants every
# port constrained in every mode, so the tester's 2.5 ns budget of shift also
# stands in func, where scan_en = 0 deselects every scan input and the scan
# outputs are cut by a false path.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# MACROS

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan"

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["m_axis_out0_tdata[30]", "m_axis_out0_tdata[31]", "m_axis_out1_tdata[30]", "m_axis_out1_tdata[31]"]
reason = "the 10:10:10 word fills bits 31 and 30 with zero, as the interface document gives"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a bit above 29, and unused write bits are ignored"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["u_core_reset.first_stage", "u_apb_reset.first_stage"]
modes = ["func"]
reason = "each raw reset enters only the first flop of its domain's two-flop synchronizer, on both edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.access_request", "u_register_file.access_acknowledge", "u_register_file.irq_request", "u_register_file.core_in_reset"]
reason = "the request, acknowledge, interrupt and core-in-reset flags each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.access_write", "u_apb_bridge.access_address", "u_apb_bridge.access_wdata"]
to = ["u_register_file.command_write", "u_register_file.command_address", "u_register_file.command_wdata"]
reason = "the APB side holds the access words while the request is high, and the core copies them only on the synchronized request's rise"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.access_rdata", "u_register_file.access_error"]
to = ["u_apb_bridge.apb_prdata", "u_apb_bridge.apb_pslverr"]
reason = "the core holds the read data and error while the acknowledge is high, and the APB side takes them only with the synchronized acknowledge"

# COVERAGE

# No line is excluded. The one line that no input reaches is the register
# file's PERFORM branch taken when the request is low: the request is a pclk
# flop that stays high for at least one pclk period (five clk edges at 941
# ps, six at 833 ps), the core leaves IDLE only while it is high, so it is
# still high at the next edge, in PERFORM, and after a core reset of 32 clk
# cycles the APB side has already dropped a refused request. The sign-off
# command matches an exclusion's text against a line's code alone, not its
# file and line, and that line's code is part of the HIST_WAIT and
# ACKNOWLEDGE lines, which the bench reaches, so any exclusion of it would
# hide them too. The line is therefore counted as not covered, and
# signoff/uncovered/NAME.txt names it by file and line for each
# configuration: make coverage-uncovered fails on any other line in the
# sign-off's list of lines not covered.
