Top level
=========

``iqc_top`` holds the eight chain partitions and the logic between them. The
partitions stand in two rows around the spine, ``u_chain0`` to ``u_chain3`` in
the south row from west to east and ``u_chain4`` to ``u_chain7`` in the north
row, so column c holds chains c and c + 4. The top adds the sample registers,
the training sequencer, the jammer vote, the register file on ``core_clk`` and
the register port on ``reg_clk``. Everything that reaches a chain from the
spine goes through one register a column, so that all chains see it in the
same cycle.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - job
   * - ``gen_input[c].u_input``
     - ``iqc_top_input``
     - ``core_clk``
     - input register of chain c's samples
   * - ``u_sequencer``
     - ``iqc_sequencer``
     - ``core_clk``
     - checks the timing marks and issues the ``seq_*`` commands
   * - ``u_vote``
     - ``iqc_vote``
     - ``core_clk``
     - peak map copies, count per tone, mask
   * - ``gen_column[col].u_column``
     - ``iqc_top_column``
     - ``core_clk``
     - broadcast registers of one column and the chains' reset
   * - ``u_regfile``
     - ``iqc_regfile``
     - ``core_clk``
     - registers, shadow, sticky flags, core side of the handshake
   * - ``u_csr_port``
     - ``iqc_csr_port``
     - ``reg_clk``
     - register port and reg_clk side of the handshake
   * - ``gen_output[c].u_output``
     - ``iqc_top_output``
     - ``core_clk``
     - output register of chain c's corrected samples

A first synthesis of the top with the partitions left out gives 8,335 cells,
2,763 of them registers, and meets 892.9 ps by the estimate of the synthesis.
Placement buffers and the long wires across the spine are not in that figure.

Sample path
-----------

A sample on ``rx_data`` is taken by the top input register at edge s, by the
chain's input register at s + 1, leaves the chain's output register at s + 5
and the top output register at s + 6. It is on ``corrected_data`` in the
seventh cycle after the one in which it was on ``rx_data``.

- The valid bits are registered every cycle and reset.
- Each chain's 32 input data flops are clocked only in cycles with
  ``rx_valid[c]``, through a clock gate. They have no reset, because the chain
  ignores data without valid.
- Each chain's 32 output data flops are clocked only with the chain's
  ``corrected_valid`` or the reset, so ``corrected_data`` holds between valid
  samples and clears in reset.

Sequencer
---------

Sample numbers
~~~~~~~~~~~~~~

The sequencer looks at ``rx_valid[0]``, ``timing_pkt_detect`` and
``timing_ltf_start`` straight at the ports. A mark counts only in a cycle with
``rx_valid[0]`` high, and a strobe in any other cycle is ignored. The sample
that carries an accepted detect mark is sample 0 of the packet, and each later
cycle with ``rx_valid[0]`` high carries the next sample number. Sample
1,024 + 128j is therefore the (1,024 + 128j)-th valid sample after the marked
one. The LTF mark is accepted on samples 1,024, 1,152, 1,280, 1,408 and 1,536.

The counter holds the number of the next valid sample (11 bits), together with
two flags computed one sample ahead: the next sample is an LTF position, and
the next sample is number 1,536. The decision from the port pins is then a few
gates deep.

States
~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - leaves on
     - command
   * - IDLE
     - detect mark
     - ``seq_stf_start``, to WAIT_LTF
   * - WAIT_LTF
     - detect mark without an LTF mark on the same sample
     - ``seq_stf_start``, the count restarts from 0
   * - WAIT_LTF
     - LTF mark on an LTF position
     - ``seq_ltf_start``, to ESTIMATE
   * - WAIT_LTF
     - LTF mark anywhere else
     - ``seq_abort``, to IDLE
   * - WAIT_LTF
     - sample 1,536 with neither mark
     - ``seq_abort``, to IDLE
   * - ESTIMATE
     - all eight DONE bits set
     - none, to IDLE

Every ``seq_abort`` sets the sticky error flag STATUS[24]. In ESTIMATE every
mark is ignored, and so is an LTF mark in IDLE. Neither sets the error flag.

- Both marks on one sample in IDLE start a packet, and the LTF mark is ignored.
- Both marks on one sample in WAIT_LTF are taken as an LTF mark, which is
  accepted or aborts the packet. The detect mark is ignored.
- A detect mark on sample 1,536 restarts the packet instead of the timeout.
- With CONTROL bit 0 low both marks are ignored. A packet that is already in
  WAIT_LTF then reaches sample 1,536 without a mark, aborts and sets the error
  flag. A packet in ESTIMATE finishes normally.

The sequencer leaves ESTIMATE only when every chain has raised
``status_done``. A chain that never does so holds the sequencer there until a
core reset.

Command timing
~~~~~~~~~~~~~~

The decision is registered at the west end of the spine at the edge that takes
the marked sample into the top input register, and the column register passes
it on one edge later. The chain samples the command one edge after it samples
the marked sample, as the chain port requires.

.. list-table::
   :header-rows: 1

   * - edge
     - sample path
     - command path
   * - k
     - top input register takes the marked sample
     - sequencer register takes the decision
   * - k + 1
     - chain input register takes the sample
     - column register takes the command
   * - k + 2
     -
     - chain takes the command

Vote
----

.. list-table::
   :header-rows: 1

   * - edge after a chain's ``peak_map`` changes
     - register
   * - 1
     - copy of the eight maps and ``peak_any`` at the centre of the spine
   * - 2
     - count per tone, 0 to 8 (4 bits), rows of four chains added
   * - 3
     - mask: count at least CONTROL[7:4], OR the mirror tone 95 - t
   * - 4
     - column register, at the chain's ``avoid_mask`` port
   * - 5
     - chain input register

A threshold of 0 masks every tone, and a threshold above 8 masks none. A
CONTROL write changes the mask register at the edge after the write. MASK0 to
MASK2 read the mask register and PEAK(c) reads the copy of chain c's map.

The copies and the counts have no reset. The chains clear their maps three
edges after the top enters reset, and the mask register stays in reset for at
least twelve edges, so the pipeline is flushed before the mask register loads
again. The mask register and the column registers are reset.

Register file
-------------

Core-side access
~~~~~~~~~~~~~~~~

The core side takes a request from the synchronized ``core_req``, captures the
held address, data and write bit into its own registers, performs the access,
and raises ``core_ack`` three cycles after the access. By then a write has passed the mask
and column registers into every chain's input registers, at any ratio of the
two clocks. Let C1 be the first ``core_clk`` edge after ``core_req`` rises.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - C1, C2
     - request synchronizer
   * - C3
     - request captured into the core
   * - C4
     - access: the register is written, or the read data register loads and
       the STATUS flags are cleared
   * - C5 to C7
     - the write settles, ``core_ack`` rises at C7
   * - after ``core_req`` falls
     - ``core_ack`` falls at the third edge

After every core reset the register file takes no request for 63 cycles. The
port withdraws a request within three ``reg_clk`` cycles of its acknowledge
rising. The settle time therefore covers every request that was
acknowledged before the reset, so that no such request is performed twice and
the core read data do not change while the port captures them. A request that
was pending through the reset is performed once the settle time is over.

The core read data register has no reset and loads only on a read.

Registers
~~~~~~~~~

- CONTROL keeps bit 0 and bits [7:4]; other bits read 0.
- OVERRIDE_EN(c) keeps bit 0.
- ESTIMATE(c) and TONES(c) read the chain's ports directly.
- Group addr[7:4] selects the common registers (0) or chain addr[7:4] - 1
  (1 to 8). Groups 9 to 15 and offsets 7 to 15 of every group are unmapped.

STATUS flags
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - set by
     - cleared by
   * - [7:0] DONE
     - the chain's ``status_done``
     - a packet start, one edge after the sequencer registers it
   * - [15:8] peak_any
     - the copy of the chain's ``peak_any``
     - live value
   * - [23:16] no-tone
     - the chain's ``status_no_tone``
     - ``status_read_clear``
   * - [24] timing-mark error
     - a packet abort, one edge after the sequencer registers it
     - ``status_read_clear``

``status_read_clear`` is the single net that is high in the access cycle of a
STATUS read. The read data take the flags before the clear, and a flag that is
set in the same cycle stays set. The sticky any-peak flag of B0 is meant to
use this net, bit 25 and one spare flop.

Shadow
~~~~~~

One 64-bit shadow and a 4-bit tag serve the mask and the eight peak maps. The
tag is the group of the value whose word 0 was read last, and it resets to 15,
which no value has. A read of word 0 (offset 4) returns the live word and
loads the live words 1 and 2 into the shadow. A read of word 1 or 2 returns the
shadow when the tag equals the group of the address, and the live word
otherwise.

Register port
-------------

The port registers ``csr_req`` on ``reg_clk`` without a synchronizer, because
the requester runs on the same clock. Let R0 be the edge at which the port
takes a request.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - R0
     - address, data and write bit loaded into held registers, ``core_req``
       rises
   * - R1, R2
     - acknowledge synchronizer (``core_ack`` rises before R1 at the nominal
       clocks)
   * - R3
     - ``csr_ack`` rises and a read loads ``csr_rdata``, ``core_req`` falls
   * - first edge with ``csr_req`` low
     - ``csr_ack`` falls

A request is taken only while ``core_req``, ``csr_ack`` and the synchronized
acknowledge are all low. The last condition keeps a late acknowledge of the
previous request from being taken for the next one. The next request can be
taken at R6 at the earliest. The held registers have no reset, so a port reset
cannot change an address or data word while the core side reads it.

.. list-table:: Clock crossings
   :header-rows: 1

   * - from
     - to
     - scheme
   * - ``u_csr_port.core_req``
     - ``u_regfile.u_req_sync``
     - two-flop synchronizer
   * - ``u_regfile.core_ack``
     - ``u_csr_port.u_ack_sync``
     - two-flop synchronizer
   * - ``u_csr_port.held_write``, ``held_addr``, ``held_wdata``
     - ``u_regfile.write``, ``addr``, ``wdata``
     - held data, clock gate enabled from ``u_req_sync``
   * - ``u_regfile.core_rdata``
     - ``u_csr_port.csr_rdata``
     - held data, clock gate enabled from ``u_ack_sync``

Resets
------

Core domain
~~~~~~~~~~~

``core_rst_n`` goes through ``u_core_reset_sync`` and then a release delay of
six registers. Counting from edge 0, the first edge at which ``core_rst_n`` is
sampled high:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0, 1
     - synchronizer flops, its output rises after edge 1
   * - k + 2
     - release stage k rises (k = 0 to 5)
   * - 5
     - column register takes stage 2 and drives the chains' ``core_rst_n``
   * - 6
     - the chains sample ``core_rst_n`` high (chain edge 0)
   * - 8
     - top units see their reset low: the top input register takes its first
       sample and the sequencer its first mark
   * - 9
     - chain edge 3: the chains take the sample of edge 8

The reset of the top units is the AND of the synchronizer output and the last
release stage. It asserts at the first edge after ``core_rst_n`` falls, which
clears ``corrected_valid`` at once. The chains' ``core_rst_n`` falls after the
second edge, because it passes through release stage 2 and the column register,
and the chains' output registers may keep ``corrected_valid`` for two more
cycles. The top output register covers all of them.

Register port
~~~~~~~~~~~~~

``reg_rst_n`` goes through ``u_reg_reset_sync`` and one more register. The port
sees its reset low at edge 3, counting from the first edge at which
``reg_rst_n`` is sampled high, and takes a request that is high at that edge.
A port reset lowers ``core_req``, ``csr_ack`` and ``csr_rdata``. The core side
finishes an access that it has started and drops its acknowledge when it sees
``core_req`` low.

Scan
----

Chains 0 to 15 run through the two partitions of a column:
``scan_in[4 col + k]`` enters ``u_chain<col>.scan_in[k]``, whose
``scan_out[k]`` feeds ``u_chain<col+4>.scan_in[k]``, and that partition's
``scan_out[k]`` drives ``scan_out[4 col + k]``. Chains 16 and 17 hold the
top's ``core_clk`` registers and chain 18 its ``reg_clk`` registers. Their
outputs are tied low in the RTL, and the flow stitches them.

Clock gates
-----------

Every gate is an ``iqc_clock_gate`` with ``scan_en`` on its test enable. A gate
whose registers have a reset includes the reset in its enable.

.. list-table::
   :header-rows: 1

   * - registers
     - enable
   * - chain c's input data
     - ``rx_valid[c]``
   * - chain c's output data
     - chain c's ``corrected_valid``, reset
   * - held request in the port
     - request taken
   * - ``csr_rdata``
     - read acknowledged, reset
   * - request captured in the core
     - request taken
   * - DET_THRESHOLD
     - its write, reset
   * - OVERRIDE(c)
     - its write, reset
   * - shadow
     - word 0 read
   * - core read data
     - read access

Unit bench
----------

``tests/unit/top_units_tb.sv`` runs ``iqc_top`` with a stand-in for
``iqc_chain`` that releases its reset as the chain does, has the chain's
five-edge sample latency, logs the commands it takes and drives peak maps and
results from the bench. The clocks run at 892 ps and 10 ns, and for one phase
``core_clk`` runs at 30 ns. A checker follows every sample through the path,
with the reset windows. ``make -C tests/unit top_units`` builds the bench in
about 25 seconds and runs it in about 3.

- Mark rules: LTF at every j at the port cadence, 13 wrong positions, no mark,
  marks after a timeout, an LTF mark while idle, restarts (also on sample
  1,536), both marks on one sample in each state, strobes without a valid
  sample, the ignore window with seven and then eight chains done, estimation
  disabled before and during a packet.
- Vote at thresholds 0 to 8 with random maps, mirrors at tones 0, 5 and 47,
  and the latency of the mask register and the column registers.
- Every register's reset value, unmapped addresses, writes to read-only
  registers, writable fields, and writes in effect at the chains when
  ``csr_ack`` rises.
- Shadow reads across an update of the mask and of a peak map, and live reads
  of other values.
- Clear on read, with a no-tone flag and the error flag set in the access
  cycle of the clearing read.
- Core reset: a request during the reset, a write during the reset, a read
  whose acknowledge the port caught before the reset, resets at 32 points after
  the core acknowledge for reads and writes, and a request in the first cycle
  after the reset ends.
- Port reset during a write at six points and while ``csr_ack`` is high, a
  request held through the reset, and a packet that runs on across the port
  resets.
- Reset release: every chain samples its reset high at edge 6, a detect mark at
  edge 7 is dropped and one at edge 8 is taken, and the sample path drops the
  sample of edge 7 and corrects that of edge 8.
- Scan joining of the sixteen partition chains.

.. list-table:: Figures measured by the unit bench
   :header-rows: 1

   * - figure
     - value
   * - ``csr_ack`` after the edge that takes the request
     - 3 ``reg_clk`` edges
   * - ``core_ack`` after ``core_req`` rises
     - 7 ``core_clk`` edges
   * - mask register after a peak map changes
     - 3 edges
   * - ``avoid_mask`` at the chain ports after a peak map changes
     - 4 edges
   * - checks
     - 889 passed

Each check was seen to fail on a changed copy of the RTL: LTF window one sample
off, timeout one sample early, chain release one stage late, top release one
stage early, top reset without the immediate assertion, mirror missing, vote
compare by greater-than, restart refused, ignore window skipped, DONE never
cleared, marks taken without valid, enable ignored, same-cycle set lost for
either sticky flag, shadow tag ignored, no settle time, read data register with
a reset, acknowledge without the three settle cycles, port without the wait for
a falling acknowledge, port reset without a clear of ``csr_rdata``, port
release one edge early, output register without hold, and the scan chains of a
column rotated.

A separate short simulation of ``iqc_top`` with the real partitions showed the
same release: samples at edges 3 to 7 dropped, the sample of edge 8 the first
corrected, and every corrected sample 7 cycles after its input.
