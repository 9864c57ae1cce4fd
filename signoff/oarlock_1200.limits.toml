# Oarlock-SWP, 1.2 GHz speed grade of the base revision: the specification's limits at SS, 0.63 V, 100 C
# with OCV (hold also at FF). Same outline, pins, modes and port plan as the 1.05 GHz grade; the port
# budgets keep their share of the period, and the SRAMs' IR figure scales with the clock.

kind = "block"
kit = "asap7"

# planned size is about 85,000 placed cells; this is a ceiling at twice that
cells = 170000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw = { fakeram7_256x32 = 1.38, fakeram_256x64 = 1.38, fakeregfile_128x64 = 1.38, fakeram7_64x256 = 1.38 }

# Clocks by mode: core clock 1.2 GHz, control clock 600 MHz divided from it, scan shift 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk", "ctrl_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface: the 1.05 GHz grade's 333, 381, 400 and 860 ps scaled with the period
# (0.833 / 0.952), rounded up to the picosecond; the signal against an interface's direction shares its budget
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.292]
output_ns = [0.0, 0.292]

[[timing.port]]
name = ["vrd_*"]
modes = ["func"]
input_ns = [0.0, 0.334]
output_ns = [0.0, 0.334]

[[timing.port]]
name = ["lin_*"]
modes = ["func"]
input_ns = [0.0, 0.334]
output_ns = [0.0, 0.334]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.753]
output_ns = [0.0, 0.753]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads for every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The same outline as the 1.05 GHz grade (1.4:1, about 274.3 x 197.4 um)
[[goal]]
figure = "die_area_um2"
min = 54050
max = 54215

# Throughput and latency from the bench's workload
[[goal]]
figure = "bench_request_rate"
min = 0.99

[[goal]]
figure = "bench_line_rate"
min = 0.99

[[goal]]
figure = "bench_response_rate"
min = 0.99

[[goal]]
figure = "bench_verdict_latency"
max = 7

[[goal]]
figure = "bench_release_latency"
max = 6
