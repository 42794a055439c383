# bvsp.limits.toml: targets of the BVSP unit specification

kind = "block"
kit  = "asap7"

# planned size ceiling: twice the 50,000-cell estimate
cells = 100000

# core clock, functional and memory test
[[timing.clock]]
name           = ["clk"]
modes          = ["func", "mbist"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

# core clock, scan shift from the tester
[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# commands from the motion-vector stage
[[timing.port]]
name      = ["cmd_*"]
modes     = ["func", "mbist", "shift"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.350]

# prediction output to reconstruction
[[timing.port]]
name      = ["pred_*"]
modes     = ["func", "mbist", "shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# AXI4 read master
[[timing.port]]
name      = ["m_axi_*"]
modes     = ["func", "mbist", "shift"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]

# test pins
[[timing.port]]
name      = ["mbist_*", "scan_*", "test_mode"]
modes     = ["func", "mbist", "shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# drivers and loads of every port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# signal layers M1 to M7
[routing]
top_layer = "M7"

# static IR drop per rail
[limits]
ir_drop_pct = 3

# macro power estimate, the models carry none
[power]
macro_mw = { fakeram_256x64 = 3.0 }

# two 4K views at 90 frames/s, bi-predicted, on hits
[[goal]]
figure = "bench_bipred_regions_per_us"
min    = 23.33

# memory test on all 17 macros
[[goal]]
figure = "bench_mbist_cycles"
max    = 19999

# outline fixed at RTL freeze from 53% starting utilization, 2:1,
# at 8 luma lanes (288.900 um x 143.640 um die)
[[goal]]
figure = "die_area_um2"
max    = 41498
