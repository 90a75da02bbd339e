# Hungerford-TNR sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Planned size, about 48,000 cells; sign-off allows 1.5 times it
cells = 48000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.5

[timing]
max_delay_ns = 0.889

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# APB clock
[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Raw pixel and motion-vector interfaces, north edge
[[timing.port]]
name = ["raw_*", "mv_*"]
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

# History interface, south edge
[[timing.port]]
name = ["hist_*"]
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

# Fused output interface, south edge
[[timing.port]]
name = ["fused_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# APB, west edge
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained throughput of one pixel per clock
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 995

# Outline fixed at RTL freeze: a 318.816 x 81.000 um core at 53% utilization
# and a 323.136 x 85.320 um die, never grown
[[goal]]
figure = "die_area_um2"
max = 27570
