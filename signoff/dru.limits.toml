# Llanes-DRU sign-off limits, from the specification

kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

# pixel clock, 1.0 GHz
[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# fabric clock, 800 MHz, asynchronous to clk_pix
[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# left and right views from the stereo engine
[[timing.port]]
name = "s_left_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "s_right_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

# pixels out
[[timing.port]]
name = "m_pix_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

# descriptors out, on clk_fab
[[timing.port]]
name = "m_desc_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.625]

# macro power for the static drop; power is judged on the workload run
[power]
workload = "case=workload"
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 1.0
macro_mw.fakeregfile_64x64 = 1.0

# signals on M1 to M7, the grid on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained throughput: 90 frames of 2,160 lines at 5,144 cycles each
[[goal]]
figure = "bench_line_cycles"
max = 5144

# outline at 52% starting utilization, 1.5:1, of the netlist of release 1.1
# (25,390.9 um2 of cells and macros in Liberty at synthesis): core
# 180.47 x 270.81 um, die 193.43 x 290.25 um, 56,142 um2; one row and one
# site of rounding allowed. A smaller netlist takes a smaller outline.
[[goal]]
figure = "die_area_um2"
max = 56250

# power recovery of release 1.3: on the workload at the typical corner, 10%
# below release 1.2's 85.55 mW (run F19), macro power from [power] included
[[goal]]
figure = "power_mw"
max = 77.0
