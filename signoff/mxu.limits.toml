kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.8889

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["clk", "ring_clk"]
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["a_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["b_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["c_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["d_*"]
modes = ["func"]
output_ns = [0.0, 0.330]
load_ff = 5.0

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["rst_n", "scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_dot_depth"
min = 2
max = 4

[[goal]]
figure = "macs_per_cycle_per_depth"
value = "bench_macs_per_cycle / bench_dot_depth"
min = 64

[[goal]]
figure = "bench_max_drain_cycles"
max = 64

# Outline frozen with the RTL: bounding box 424.656 x 561.6 um, notch 107.136 x 131.76 um at the southeast corner
[[goal]]
figure = "die_area_um2"
min = 238486.5
max = 238487.1
