include = ["signoff/iqc_top_1200.limits.toml", "flow/top/bumps.toml", "$partition_power"]
design = "designs/iqc_top_1200.json"
patience = 3

# SPEED GRADE
# The 1.2 GHz grade lays out A0's synthesized top, copied into its own build
# folder, with eight copies of the grade's partition on A0's outline, and then
# gives it the power-up fix by an ECO in spare cells. Its reference netlist is
# the fixed RTL synthesized as A0's top. Each partition draws what the grade
# partition's whole sign-off run measured on the top's workload bench, which
# make writes into partition_power.toml from that run's report. Early runs in
# CI, before any partition is signed off, take an empty file here.
[vars]
partition_power = "build/iqc_top_1200/partition_power.toml"

[files]
synth = "build/powerup/synth/iqc_top/iqc_top.v"
def = "build/iqc_top_1200-powerup/final/iqc_top.def"
gds = "build/iqc_top_1200-powerup/final/iqc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/iqc_top.sdc"]
vars = { CORE_PERIOD = "833.3", POWERUP_FIX = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/iqc_top.sdc"]
vars = { CORE_PERIOD = "833.3", POWERUP_FIX = "1" }

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The layout reads the abstract with the M5 tracks of the partition's pins
# opened, which flow/top/abstract.py writes from the partition's own.
[[macro]]
name = "iqc_chain"
lef = "build/iqc_top_1200/iqc_chain.lef"
gds = "build/iqc_chain_1200/final/iqc_chain.gds"
lib = { slow = "build/iqc_chain_1200/views/iqc_chain_slow.lib", fast = "build/iqc_chain_1200/views/iqc_chain_fast.lib", typical = "build/iqc_chain_1200/views/iqc_chain_typical.lib" }
report = "build/signoff/iqc_chain_1200/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in after the floorplan and stitched after the first placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release synchronized in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses both reset synchronizers, so the ports drive the resets directly while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.core_req"]
gated_by = ["csr_req"]
reason = "four-phase request into the core domain, ANDed with csr_req, which the requester changes only while core_req is low"

[[crossing]]
scheme = "synchroniser"
from = ["csr_req"]
to = ["u_regfile.u_req_sync.meta"]
gated_by = ["u_csr_port.core_req"]
reason = "csr_req reaches the request synchronizer through the same AND, and changes only while core_req is low, so core_req decides the value that crosses"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.core_ack"]
reason = "four-phase acknowledge back to the register port"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.held_write", "u_csr_port.held_addr", "u_csr_port.held_wdata"]
reason = "held in reg_clk registers while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.core_rdata"]
reason = "held in the core read-data register while the synchronized acknowledge is high"

# PORT BUDGETS OUTSIDE THEIR OWN MODE
# The scan ports keep a budget in the functional mode, and the functional
# ports one in the shift mode, so that no input or output goes unconstrained.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4166]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4166]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "timing_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "corrected_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
