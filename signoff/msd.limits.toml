kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 1.0
macro_mw.fakeregfile_64x64 = 1.0

[timing]
max_delay_ns = 0.952

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["im_desc", "im_valid"]
modes = ["func"]
input_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["im_ready"]
modes = ["func"]
output_ns = [0.0, 0.380]
load_ff = 4.0

[[timing.port]]
name = ["mm_credit"]
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["mm_*"]
modes = ["func"]
output_ns = [0.0, 0.380]
load_ff = 4.0

[[timing.port]]
name = ["om_credit"]
modes = ["func"]
input_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_descriptors_per_cycle"
min = 16.0

[[goal]]
figure = "bench_max_dispatch_latency"
max = 7

[[goal]]
figure = "bench_max_credit_latency"
max = 3

# outline at RTL freeze: a 5:1 core at 56% starting utilization with its margins
[[goal]]
figure = "die_area_um2"
max = 51000
