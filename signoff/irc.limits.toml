# Fuengirola-IRC limits

kind = "block"
kit = "asap7"

# Planned cells, twice the 52,000 estimate
cells = 104000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis
[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 2.0

# Crossings and the asynchronous core reset
[timing]
max_delay_ns = 1.0

# Core clock, 983.04 MHz rounded down to 1017 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.017
uncertainty_ns = [0.008, 0.030]

# AHB fabric clock
[[timing.clock]]
name = "ahb_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ahb_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Sample stream, north
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Layer stream, south
[[timing.port]]
name = "lyr_*"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Downlink pass-through, west to east
[[timing.port]]
name = "dl_*"
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# AHB-Lite, south
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan data in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Workload figures
[[goal]]
figure = "bench_re_cycles"
max = 11.0

[[goal]]
figure = "bench_solve_cycles"
max = 80000

[[goal]]
figure = "bench_passthru_latency"
min = 2
max = 2

# Frozen outline: 3:2 at 52% starting utilization, die 289.278 x 194.400 um
[[goal]]
figure = "die_area_um2"
max = 56236
