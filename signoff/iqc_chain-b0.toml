include = ["signoff/iqc_chain.limits.toml", "build/iqc_chain-b0/frozen.toml"]
name = "iqc_chain-b0"
design = "designs/iqc_chain-b0.json"

[files]
synth = "build/b0/synth/iqc_chain/iqc_chain.v"
def = "build/iqc_chain-b0/final/iqc_chain.def"
gds = "build/iqc_chain-b0/final/iqc_chain.gds"

# METAL-ONLY RESPIN
# B0 wires the floor test of each ratio lane from the spare cells that A0
# placed. Every cell, pin and shape through M1 stays where A0 has it, but a new
# connection to a cell's M1 pin lands a V1 via, whose M1 pad lies inside the
# pin. The nets whose V1 vias change are listed in
# build/iqc_chain-b0/frozen.toml, which the B0 partition's make rule writes
# after each ECO run: the tie nets of the spare groups used, the floor test and
# its gated enable, the kept nets norm_shift that the test reads, the QN nets
# behind any norm_shift that repair folded away, the input of each enable's
# AND tree that the test gates, and the nets that the router moved to make
# way. The last three kinds have names that synthesis or the layout gave, so
# they come from the ECO's own record.
[frozen]
start = "build/iqc_chain/final/iqc_chain.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "M1"]
reason = "each V1 via of a rewired net has its M1 pad inside a cell's M1 pin, so the M1 mask is unchanged, which the base-layer XOR of the two GDS files shows"

[[mode]]
name = "func"
sdc = ["constraints/iqc_chain.sdc", "constraints/iqc_chain_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqc_chain.sdc", "constraints/iqc_chain_b0.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement; scan enable also forces the clock gates open through their test pins"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release synchronized by u_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizer, so the port drives the reset directly while the chains shift"

# PORT BUDGETS
# Every partition port is registered inside, and the top drives and takes
# each one from a register in its strips, so each side gets half the period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4465]
output_ns = [0.0, 0.4465]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
