include = "signoff/iqc_chain_1200.limits.toml"
design = "designs/iqc_chain_1200.json"

# SPEED GRADE
# The 1.2 GHz grade lays out A0's synthesized netlist, copied into its own
# build folder, on A0's outline, pins and macro places, and reaches its period
# in layout.
[files]
synth = "build/iqc_chain_1200/synth/iqc_chain.v"
def = "build/iqc_chain_1200/final/iqc_chain.def"
gds = "build/iqc_chain_1200/final/iqc_chain.gds"

[[mode]]
name = "func"
sdc = ["constraints/iqc_chain.sdc"]
vars = { CORE_PERIOD = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/iqc_chain.sdc"]
vars = { CORE_PERIOD = "833.3" }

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
input_ns = [0.0, 0.4166]
output_ns = [0.0, 0.4166]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
