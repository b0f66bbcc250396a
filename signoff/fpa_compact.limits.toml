kind = "block"
kit = "asap7"

# placed cells; the bar is twice the planned 50,000
cells = 100000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM at full load, for IR drop
[power]
macro_mw = { fakeram_256x64 = 3.0 }

# core clock at 1.1 GHz in functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

# scan shift at 100 MHz, in shift mode only
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# quad port, west
[[timing.port]]
name = ["quad_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# blender ports, east
[[timing.port]]
name = ["blend_*"]
modes = ["func"]
output_ns = [0.0, 0.365]

# fabric link, north
[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# drive and load at every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# four pixels per clock on a sustained run of hits
[[goal]]
figure = "bench_hit_pixels_per_clock"
min = 3.96

# compact derivative: 12% below the released die, about 64% starting utilization at 1.3:1
[[goal]]
figure = "die_area_um2"
max = 33400
