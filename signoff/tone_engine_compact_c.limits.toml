kind = "block"
kit = "asap7"
cells = 104000                      # ceiling: twice the planned 52,000 placed cells

[limits]
ir_drop_pct = 3.0                   # static drop on each rail

[routing]
top_layer = "M7"                    # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.5   # each SRAM macro at full rate
from_ns = "traffic_start_ns"        # the workload's streaming part: pixels every clock,
to_ns = "traffic_end_ns"            # firmware working; the LUT load before it is left out

# CLOCKS BY MODE

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941                   # 1.0625 GHz core clock
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0                     # 200 MHz APB clock, asynchronous to clk
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                     # 200 MHz scan shift on every clock port
uncertainty_ns = [0.010, 0.030]

# PORT BUDGETS BY INTERFACE

[[timing.port]]
name = "s_axis_pix_*"
modes = ["func"]
input_ns = [0.0, 0.376]             # the upstream stage abuts the west edge
output_ns = [0.0, 0.376]            # tready back to that stage

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.425]            # the writers sit past a neighbor on the east

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# THROUGHPUT AND LATENCY FROM THE WORKLOAD RUN

[[goal]]
figure = "bench_pixels_per_kilocycle"
min = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 19

# OUTLINE OF THE COMPACT STRIP

# The strip's height and pin edges in a slot 8% smaller than release 1.0's:
# a die 266.544 um long at 73.440 um, where the logic ends near 65% of the
# area that cells may take and starts at about 59% of the core.
[[goal]]
figure = "die_area_um2"
max = 19575

# SRAM POWER AT THE OPERATING POINT

# The macros' Liberty view charges 1.345 pJ on each edge of rclk and of wclk,
# enabled or not: 2.86 mW a pin at 941 ps. With every pin on clk, the ten
# macros draw about 84 mW in the window, 25 mW of it added above. With each
# pin gated by its access and four of the eight LUT banks read per pixel, six
# pins toggle per streaming pixel: about 44 mW with the data pins. The gates
# alone, with all eight banks read, leave about 55 mW.
[[goal]]
figure = "macro_power_mw"
max = 48.0

# HOLD AND AREA OF THE COMPACT STRIP'S SECOND LAYOUT

# Hold keeps the block's +10 ps at sign-off over the 10 ps uncertainty, which
# the first compact layout gave up (+8.8 ps) to hold its padding down. The
# padding is cured at the clock instead, so the cells come in under that
# layout's 8,544.14 um2.
[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "cell_area_um2"
max = 8544.0

# LOGIC POWER AND SETUP MARGIN

# The logic draws 14.75 mW of the second layout's 58.30 mW in the window:
# 4.37 mW in the clock tree, 5.74 mW in the registers and 4.64 mW in the
# combinational cells. The same netlist drew 14.52 mW in the first layout,
# before the register-file branches built trees of their own, so the branches
# are kept without that cost. The recovery sizes cells down only where their
# paths keep the setup margin that every new layout has held at sign-off.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 14.50

[[goal]]
figure = "setup_slack_ns"
min = 0.050
