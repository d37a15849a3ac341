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

# OUTLINE OF THE 2:1 SLOT

[[goal]]
figure = "die_area_um2"
max = 21231                         # 204.768 x 103.680 um die, the parent's slot

# SRAM POWER AT THE OPERATING POINT

# With every SRAM clock pin on clk, the ten macros draw about 84 mW in the
# window. Each pin gated by its access, with four of the eight LUT banks read
# per pixel, leaves about 44 mW, as tone_engine_lp draws on the strip.
[[goal]]
figure = "macro_power_mw"
max = 48.0

# MARGINS AND AREA OF THE RESPIN

# Hold and setup keep what every new layout has held at sign-off. The cured
# register-file hold cells pay for the SRAM gates and the fresh spare cells,
# so the standard cells take no more area than the derivative's 8,588 um2.
[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "setup_slack_ns"
min = 0.050

[[goal]]
figure = "cell_area_um2"
max = 8588
