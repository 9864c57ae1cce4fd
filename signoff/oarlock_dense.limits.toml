# Oarlock-SWP, dense derivative of the base revision: the specification's limits at SS, 0.63 V, 100 C
# with OCV (hold also at FF). Same RTL, clocks, modes, port budgets and pin edges as the base revision,
# on a smaller outline at 70% starting utilization.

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
macro_mw = { fakeram7_256x32 = 1.2, fakeram_256x64 = 1.2, fakeregfile_128x64 = 1.2, fakeram7_64x256 = 1.2 }

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["func"]
period_ns = 1.904
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk", "ctrl_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface; the signal against an interface's direction shares its budget
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["vrd_*"]
modes = ["func"]
input_ns = [0.0, 0.381]
output_ns = [0.0, 0.381]

[[timing.port]]
name = ["lin_*"]
modes = ["func"]
input_ns = [0.0, 0.381]
output_ns = [0.0, 0.381]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.860]
output_ns = [0.0, 0.860]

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

# Outline at a starting utilization of 70% on the base's netlist frozen at RTL freeze (14,307 um2 of cells
# and 17,963 um2 of macros), 1.4:1: a core of about 46,100 um2, about 254.1 x 181.5 um, and a die of about
# 48,000 um2 with the base's 2.16 um inset; the band is 69.55% to 70.45%
[[goal]]
figure = "die_area_um2"
min = 47700
max = 48300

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
