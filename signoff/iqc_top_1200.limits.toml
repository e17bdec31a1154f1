kind = "block"
kit = "asap7"
cells = 14700

[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "timing_*"
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "corrected_*"
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_cycles_per_sample"
max = 7.0

[[goal]]
figure = "bench_latency_cycles"
max = 8

[[goal]]
figure = "bench_coef_cycles"
max = 4480

# The 1.2 GHz grade keeps the top's outline of 637.632 x 216.27 um.
[[goal]]
figure = "die_area_um2"
max = 137901
