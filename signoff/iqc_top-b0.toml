include = ["signoff/iqc_top.limits.toml", "flow/top/bumps.toml", "build/iqc_top-b0/frozen.toml"]
name = "iqc_top-b0"
design = "designs/iqc_top-b0.json"
patience = 3

[files]
synth = "build/b0/synth/iqc_top/iqc_top.v"
def = "build/iqc_top-b0/final/iqc_top.def"
gds = "build/iqc_top-b0/final/iqc_top.gds"

# METAL-ONLY RESPIN
# B0 wires the sticky peak flag and the power-up fix from the spare cells
# that A0 placed, and the partitions are the B0 partition. Every cell, pin and
# shape through M1 stays where A0 has it, but a new connection to a cell's M1
# pin lands a V1 via, whose M1 pad lies inside the pin. The nets whose V1 vias
# change are listed in build/iqc_top-b0/frozen.toml, which the B0 top's make
# rule writes after each ECO run: the new nets of the flag and the fix, the tie
# nets of the spare groups used, the spare flop's scan link (peak_seen),
# status_read_clear, and the nets that the ECO traced from the chains'
# peak_any flags, peak_update, the last reset release stage, the read data's
# present input of bit 25, csr_req behind its port buffer and the present
# inputs of the request synchronizer and of csr_ack, and the nets that the
# router moved to make way. Those last two kinds have names that synthesis or
# the layout gave, so they come from the ECO's own record.
[frozen]
start = "build/iqc_top/final/iqc_top.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "M1"]
reason = "each V1 via of a rewired net has its M1 pad inside a cell's M1 pin, so the M1 mask is unchanged, which the base-layer XOR of the two GDS files shows"

# Each partition draws what its own whole sign-off run measured on the top's
# workload bench.
[power]
macro_mw.iqc_chain = 41.6

[[mode]]
name = "func"
sdc = ["constraints/iqc_top.sdc"]
vars = { POWERUP_FIX = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/iqc_top.sdc"]
vars = { POWERUP_FIX = "1" }

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The layout reads the A0 abstract with the M5 tracks of the partition's pins
# opened, since B0 keeps the partition's outline and pins. Layout and timing
# views are the B0 partition's.
[[macro]]
name = "iqc_chain"
lef = "build/iqc_top/iqc_chain.lef"
gds = "build/iqc_chain-b0/final/iqc_chain.gds"
lib = { slow = "build/iqc_chain-b0/views/iqc_chain_slow.lib", fast = "build/iqc_chain-b0/views/iqc_chain_fast.lib", typical = "build/iqc_chain-b0/views/iqc_chain_typical.lib" }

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
input_ns = [0.0, 0.4465]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4465]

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
