kind = "block"
kit = "asap7"
cells = 100000
related_clocks = [["clk_core", "clk_axi"]]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_128x64 = 1.0
fakeram7_64x28 = 1.0
fakeram7_64x21 = 1.0

# CLOCKS

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 1.904
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# PORTS

[[timing.port]]
name = ["clk_core", "clk_axi"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["pi_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["po_*"]
modes = ["func"]
output_ns = [0.0, 0.475]
load_ff = 5.0

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.857]
output_ns = [0.0, 0.857]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY

[[goal]]
figure = "bench_pixels_per_cycle"
min = 4.0

[[goal]]
figure = "pixel_rate_gpix_s"
value = "bench_pixels_per_cycle / period_ns"
min = 4.14

[[goal]]
figure = "bench_latency_cycles"
max = 7

# OUTLINE
# Fixed at RTL freeze: a 1.4:1 rectangle at 56% starting utilization.

[[goal]]
figure = "die_area_um2"
min = 28122.0
max = 28123.5

[[goal]]
figure = "die_width_um"
min = 198.39
max = 198.40

[[goal]]
figure = "die_height_um"
min = 141.74
max = 141.76

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.39
max = 1.41
