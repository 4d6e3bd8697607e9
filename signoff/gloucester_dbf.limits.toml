# Gloucester-DBF sign-off limits, from the specification's targets

kind = "block"
kit = "asap7"

# planned size, about 50,000 cells
cells = 50000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram_256x64 = 2.0

[timing]
# crossings and asynchronous inputs are bounded to one core period
max_delay_ns = 1.0

# core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# register-port clock, asynchronous to clk
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.240, 0.240]

# scan shift and capture, both clocks from the tester
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# reconstruction links, west edge
[[timing.port]]
name = "recon_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# loop-filter link, east edge
[[timing.port]]
name = "alf_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# register port on cfg_clk, north edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 3.200]
output_ns = [0.0, 3.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained workload, every edge filtered
[[goal]]
figure = "bench_cycles_per_unit"
max = 1000

# outline at RTL freeze: 391.014 x 246.240 um at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 96283.3
