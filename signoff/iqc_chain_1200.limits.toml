kind = "block"
kit = "asap7"
cells = 34700

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for the IR analysis, scaled from 1.12 GHz to 1.2 GHz
[power]
macro_mw.fakeram7_128x64 = 3.22
macro_mw.fakeram_256x64 = 5.36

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

# The 1.2 GHz grade keeps the partition's outline of 149.472 x 93.15 um.
[[goal]]
figure = "die_area_um2"
max = 13924
