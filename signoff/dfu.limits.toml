# Suwon-DFU sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned size is about 48,000 placed cells; this is the ceiling
cells = 96000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR drop is judged at the slow corner, with 1.5 mW assumed for each SRAM
[power]
corner = "SS"
macro_mw.fakeregfile_64x64 = 1.5

# core clock, 960 MHz, and the AXI4-Lite clock divided by two from it
[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 2.0832
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0416
uncertainty_ns = [0.008, 0.030]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# issue port, west edge
[[timing.port]]
name = ["iss_*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

# completion port, west edge
[[timing.port]]
name = ["cmp_*"]
modes = ["func"]
output_ns = [0.0, 0.420]

# load-data write and store-data read ports, south edge
[[timing.port]]
name = ["ld_*", "st_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# AXI4-Lite, north edge, timed on aclk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# core reset and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput, measured by the workload run of the bench
[[goal]]
figure = "bench_add_issue_interval"
max = 1.0

# multiply occupancy is ceil(16/D) or ceil(34/D) cycles for D digits a cycle,
# so the digits retired before the last cycle stay below 16 or 34
[[goal]]
figure = "mul64_digits_before_last_cycle"
value = "(bench_mul64_issue_interval - 1) * bench_mul_digits"
max = 15

[[goal]]
figure = "mul128_digits_before_last_cycle"
value = "(bench_mul128_issue_interval - 1) * bench_mul_digits"
max = 33

[[goal]]
figure = "div_cycles_per_digit"
value = "(bench_div128_issue_interval - bench_div64_issue_interval) / 18"
max = 2.0

# outline fixed at RTL freeze: 54% utilization at about 1.4 to 1
[[goal]]
figure = "die_area_um2"
max = 24980
