kind = "block"
kit = "asap7"
cells = 34700

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram_256x64 = 5.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8929
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: 52% utilization at 1.6:1 gives a die of
# 149.472 x 93.15 um (13,923.3 um2).
[[goal]]
figure = "die_area_um2"
max = 13924
