Top level
=========

``iqc_top`` holds the eight chain partitions and the logic between them. The
partitions stand in two rows around the spine, ``u_chain0`` to ``u_chain3`` in
the south row from west to east and ``u_chain4`` to ``u_chain7`` in the north
row, so column c holds chains c and c + 4.

The logic is spread along the spine by column. Each column has an
``iqc_top_column`` in the spine between its two chains, and that holds
everything that concerns those two chains: their command, mask and
configuration registers, their OVERRIDE registers, their part of the vote, and
the capture and readback of their status. Whatever has to cross the die runs
along the spine through one register a column. Only the sequencer's commands
still reach all four columns in one cycle, from flop to flop. The west end
keeps the sequencer, the register file with the global registers, the register
port and the reset synchronizers.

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
   * - ``gen_column[col].u_column``
     - ``iqc_top_column``
     - ``core_clk``
     - the column's reset, commands, register bus stage, configuration and
       override registers, vote count, mask copy and status
   * - ``gen_column[col].u_column.u_readback``
     - ``iqc_top_readback``
     - ``core_clk``
     - read multiplexer and shadow of the column's chains, read register
   * - ``gen_column[3].u_column.gen_east_end.u_vote``
     - ``iqc_vote``
     - ``core_clk``
     - east end of the vote: threshold copy, compare, mirror, mask register
   * - ``u_regfile``
     - ``iqc_regfile``
     - ``core_clk``
     - global registers, sticky flags, peak results strobe, mask shadow, core
       side of the handshake
   * - ``u_csr_port``
     - ``iqc_csr_port``
     - ``reg_clk``
     - register port and reg_clk side of the handshake
   * - ``gen_output[c].u_output``
     - ``iqc_top_output``
     - ``core_clk``
     - output register of chain c's corrected samples

The top's synthesis, by the recipe of its make file with the partition as a
library cell, gives 11,614 cells at this RTL, 3,543 of them registers. The
first top had 2,763 registers. The copies of the peak maps at the vote are
gone, and in their place every column has its own count, mask copy,
configuration copies, shadow and bus registers.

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
the next sample is number 1,536. The next state is worked out for a valid
sample, and ``rx_valid[0]`` selects it last, because that pin lies on the south
edge under column 0, well away from the sequencer.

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
core reset. The DONE bits reach the register file through the spine, so the
sequencer leaves ESTIMATE at the sixth edge after the strobes of the chains in
column 3, and marks until then are ignored.

Command timing
~~~~~~~~~~~~~~

The decision is registered at the west end of the spine at the edge that takes
the marked sample into the top input register, and each column's command
register passes it on one edge later. The wire from the sequencer to the
command register of column 3 is up to about 550 um long, with nothing else in
the path. The chain samples the command one edge after it samples the marked
sample, as the chain port requires.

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
     - every column's command register takes the command
   * - k + 2
     -
     - chain takes the command

Spine
-----

The columns are joined in a line from west to east. Every signal that runs
along the spine is registered once in each column, so each path along the
spine runs between neighbouring columns, or between column 0 and the west
end.

.. list-table::
   :header-rows: 1

   * - signals
     - direction
     - bits a column
     - from, to
   * - release of the core reset
     - east
     - 1
     - west synchronizer, column 3
   * - register bus: address, write data, write and read strobes
     - east
     - 42
     - register file, column 3
   * - vote count per tone
     - east
     - 192, 288, 288, 384 out of columns 0 to 3
     - column 0, east end
   * - mask
     - west
     - 96
     - east end, register file
   * - read data and its strobe
     - west
     - 33
     - column 3, register file
   * - DONE and no-estimate strobes, ``peak_any``
     - west
     - 3 for each chain of the column and of the columns east of it
     - columns, register file

A column's own registers are these:

- command registers for ``seq_stf_start``, ``seq_ltf_start`` and
  ``seq_abort``, shared by its two chains;
- a copy of DET_THRESHOLD, the two OVERRIDE(c) and two OVERRIDE_EN(c)
  registers of its chains, all written from the register bus;
- the mask copy at its chains' ``avoid_mask`` ports (the east end's mask
  register in column 3);
- the vote count, the status registers, the gain-range flags of its chains
  (TONES bit 8) and the readback of ``iqc_top_readback``;
- the spine register of the reset release, the padding behind it and the
  chains' ``core_rst_n`` register.

Vote
----

The vote is a sum that runs east along the spine. Column c adds the peak maps
of its two chains (0 to 2 a tone) to the count that arrives from column
c - 1 and registers the sum, which takes 2, 3, 3 and 4 bits a tone in columns
0 to 3. The chains register their ``peak_map`` outputs, so the counts take
them straight from the partition pins. At the east end ``iqc_vote`` compares
the full count with its own copy of CONTROL[7:4], ORs each tone with its
mirror 95 - t, and registers the mask. That register drives the
``avoid_mask`` ports of column 3, and a register in each column passes the mask
on to the west. MASK0 to MASK2 read column 0's copy, which is the last one.

A threshold of 0 masks every tone, and a threshold above 8 masks none. The
counts mix old and new maps for a few cycles after a commit, which does not
matter because the chains use the mask thousands of cycles later.

.. list-table:: Edges after a chain's ``peak_map`` changes, for a chain in column c
   :header-rows: 1

   * - register
     - edge
   * - count of column c
     - 1
   * - count at the east end (column 3)
     - 4 - c
   * - mask register
     - 5 - c
   * - mask copy of column k (column 3 is the mask register)
     - 8 - c - k
   * - chain input register of column 0
     - 9 - c

The slowest case is a map of column 0, whose mask reaches chains 0 and 4 nine
edges after the map changed. The chain commits its map on ``seq_ltf_start``
and uses the mask in SMOOTH, after the 7,166 cycles of LTF accumulation and
the LTF transform, so the mask has long settled in every chain.

A CONTROL write reaches the east end's threshold copy through the register bus
and changes the mask register at the edge after that (C9 in the access
table below). The counts and the mask copies have no reset. With A the first
edge of a core reset (see Resets), the chains clear their maps at A + 5, the
counts follow within four more edges, and the mask register is in reset from
A + 6 to the release, at least six edges, which also flushes the three copies
behind it.

Register file
-------------

Core-side access
~~~~~~~~~~~~~~~~

The core side takes a request from the synchronized ``core_req``, captures the
held address, data and write bit into its own registers and performs the
access. Every access also goes east on the register bus, so the columns see
each request one edge apart. The acknowledge waits for the longest pipeline,
a CONTROL write, whose new mask has to come back west to chain 0. Let C1 be the
first ``core_clk`` edge after ``core_req`` rises.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - C1, C2
     - request synchronizer
   * - C3
     - request captured into the core
   * - C4
     - access: a global register is written, or the read data register loads
       the global word and the STATUS flags are cleared; column 0's bus
       register takes the request
   * - C4 + c
     - column c's bus register takes the request
   * - C5 + c
     - column c writes its OVERRIDE, OVERRIDE_EN or DET_THRESHOLD copy; at
       C8 the east end writes its threshold copy
   * - C8 to C11
     - read registers of columns 3 to 0 on the way west
   * - C9
     - mask register after a CONTROL write
   * - C10 to C12
     - mask copies of columns 2 to 0
   * - C12
     - the word from the columns is ORed into the read data register
   * - C13
     - chain 0's input register takes the mask, ``core_ack`` rises
   * - after ``core_req`` falls
     - ``core_ack`` falls at the third edge

The acknowledge is a count of nine cycles after the access, so it does not
depend on the address.

The request synchronizer ``u_req_sync`` and ``core_ack`` have no reset. A core
reset only stops the register file from taking a request, and an acknowledge
that has risen stays high until the synchronized request falls, also through
a reset. A request that the core acknowledged before the reset is therefore
never taken again, and the core read data stay as they are while the port
captures them. ``core_ack`` can rise at the last edge before the register file
is in reset (edge A in the section on resets) and not after it. A request that
is not acknowledged by then is taken again at edge 8 after the release, with
every register it may have written already reset. All three flops settle
while the request that reaches the synchronizer is low: the synchronizer is
low after two ``core_clk`` edges and ``core_ack`` after three. In B0 and the
1.2 GHz grade that request is the port's ``core_req`` ANDed with ``csr_req``,
which is low from power-up until the requester raises ``csr_req`` after the
port's reset, so the flops settle during the core reset in any order of the
two resets. In A0 the synchronizer takes ``core_req`` itself, which holds its
power-up value until the port's first reset edge, so A0 needs the power-up
order that the interface gives for it.

The core read data register has no reset and loads only during a read, at the
access and when the read data come back from the columns.

Register bus and readback
~~~~~~~~~~~~~~~~~~~~~~~~~

A column's bus register holds the address and write data of the last request
until the next one. The column decodes its own writes as the request enters
it and registers the write strobes beside the registers they enable:

- DET_THRESHOLD (0x02) into its copy, which drives its chains'
  ``cfg_det_threshold``;
- OVERRIDE(c) and OVERRIDE_EN(c) of its two chains, which drive
  ``cfg_override_value`` and ``cfg_override_en``;
- CONTROL (0x01) into the east end's threshold copy, in column 3 only.

The register file keeps CONTROL and DET_THRESHOLD for reads, and every copy
gets the same writes and the same reset, so copy and original always agree
outside an access in flight.

Reads of groups 1 to 8 are answered by the column of the chain. The selects of
its read multiplexer are decoded as the request enters the column and held
with it. The read strobe goes to column 3, which loads its read register at the
next edge. From there the read strobe runs west, and each column loads its
read register with its own word ORed with the word from the east, at the edge
at which the strobe from the east arrives. A column that does not hold the
address adds zero. The register file ORs column 0's word into the global word
it loaded at the access.

- ESTIMATE(c), TONES(c) bits [6:0] and PEAK(c) are read from the chain's
  output registers. TONES(c) bit 8 comes from the column's gain-range flag,
  which every ``status_done`` of the chain loads with its
  ``status_gain_range``.
- OVERRIDE(c) and OVERRIDE_EN(c) are read from the column's registers.
- CONTROL keeps bit 0 and bits [7:4], and other bits read 0. OVERRIDE_EN(c)
  keeps bit 0.
- Group addr[7:4] selects the global registers (0) or chain addr[7:4] - 1
  (1 to 8). Groups 9 to 15 and offsets 7 to 15 of every group are unmapped and
  read 0, because no holder answers them.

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
     - loaded from the chains' ``peak_any`` by ``peak_update``
     - the same load
   * - [23:16] no estimate
     - the chain's ``status_no_tone`` or ``status_gain_range``
     - ``status_read_clear``
   * - [24] timing-mark error
     - a packet abort, one edge after the sequencer registers it
     - ``status_read_clear``

The chains' strobes and ``peak_any`` reach the register file through one
register a column, so a chain of column c sets its flag c + 2 edges after its
strobe. The column ORs a chain's ``status_no_tone`` and ``status_gain_range``
into one no-estimate strobe before its status register, so the spine carries
three bits a chain as before. A DONE strobe cannot meet a packet start, because
the sequencer starts no packet until every DONE bit is set.

``status_read_clear`` is the single net that is high in the access cycle of a
STATUS read, and it keeps its name in the netlist. The read data take the flags
before the clear. Every clear-on-read flag is set in preference to being
cleared: a flag that is set in the cycle of the clearing read stays set and is
read by the next STATUS read.

Peak results strobe
~~~~~~~~~~~~~~~~~~~

``u_regfile.peak_update`` is high for one cycle when the new peak results of an
accepted packet have reached the register file, and it loads the STATUS
peak_any field from the register file's ``peak_any`` input. It is the last of
seven registers that delay the sequencer's accepted LTF decision, one for each
register between that decision and the register file on the path of the last
column's ``peak_any``. An aborted or restarted packet sends no
``seq_ltf_start``, so no chain commits a map, ``peak_any`` stays as it is and no
strobe comes. With k the edge at which the sequencer registers the accepted LTF
mark:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - k
     - sequencer register takes the decision, ``peak_delay[0]`` follows at k + 1
   * - k + 2
     - the chains take ``seq_ltf_start``
   * - k + 3
     - the chains' ``peak_map`` and ``peak_any`` registers load
   * - k + 4
     - every column's status register takes its chains' ``peak_any``
   * - k + 4 + c
     - column c's values are at the register file's input
   * - k + 7
     - ``peak_update`` rises, with the last column's values at the input
   * - k + 8
     - the STATUS field loads, ``peak_update`` falls

The register file asserts in simulation that its ``peak_any`` input changes
only while the decision is on its way through these registers, so a change of
the chain's commit latency shows up in every bench run.

The sticky any-peak flag of B0 at STATUS[25] ("a chain's peak_any was set
since the last read") takes one spare flop and eight spare gates::

    peak_seen <= !rst && ((peak_update && |peak_any) || (peak_seen && !status_read_clear))

where ``peak_any`` is the register file's 8-bit input, the value that the
STATUS field loads at the same edge, and ``rst`` is the register file's reset.
The set term wins over the clear. Set from ``peak_any`` alone, the flag would
set itself again after every read for as long as ``peak_any`` stays high. The
read data register takes the flag at the access of a STATUS read, where bit 25
of its present input is 0, so the flag is ORed into that bit's input. In
spare cells:

.. list-table::
   :header-rows: 1

   * - output
     - cell
     - inputs
   * - any_low
     - OR4x1
     - ``peak_any[3:0]``
   * - any_high
     - OR4x1
     - ``peak_any[7:4]``
   * - any
     - OR2x2
     - any_low, any_high
   * - keep_n
     - INVx1
     - ``status_read_clear``
   * - next_n
     - AOI22x1
     - ``peak_update`` with any, ``peak_seen`` with keep_n
   * - the flop's D
     - OR2x2
     - next_n, ``rst``
   * - ``peak_seen``
     - SDFHx1
     - stores the complement, so its QN is the flag
   * - read
     - AND2x2
     - ``status_read_clear``, ``peak_seen``
   * - bit 25 of the read data input
     - OR2x2
     - read, the present input of ``core_rdata[25]``

The two OR4x1 and three OR2x2 come from different spare groups, because each
group holds one cell of a kind.

Shadow
~~~~~~

The shadow of a multi-word value lives where the value lives: in the register
file for the mask, and in each column for its two peak maps. Each holds 64
bits and a 4-bit tag, the group of the value whose word 0 was read last, which
resets to 15 (no value). Every holder updates its own tag from the register
bus, so the tags are the same once a read has passed.

- A read of word 0 (offset 4) returns the live word, and the holder of the
  value loads the live words 1 and 2 into its shadow at the same edge at which
  it takes word 0.
- A read of word 1 or 2 returns the shadow when the tag equals the group of
  the address, and the live word otherwise.

The register file reads the mask words at the access, and a column reads its
peak map at the edge at which the read passes it on the way west.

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
   * - R1
     - at 1.12 GHz ``core_ack`` is still low, since C13 comes 10.7 to 11.6 ns
       after R0. In the 1.2 GHz grade C13 comes 10.0 to 10.8 ns after R0, so
       the first synchronizer flop can already take ``core_ack``, and every
       later step then comes one edge sooner.
   * - R2, R3
     - acknowledge synchronizer
   * - R4
     - ``csr_ack`` rises and a read loads ``csr_rdata``, ``core_req`` falls
   * - first edge with ``csr_req`` low
     - ``csr_ack`` falls

In B0 and the 1.2 GHz grade ``core_req`` reaches the core's synchronizer
through an AND with ``csr_req``, and ``csr_ack`` is set only while
``csr_req`` is high. Until the port's first reset, ``core_req``, the held
registers and the acknowledge synchronizer hold their power-up values, and
``csr_req`` is then low, so none of them reaches the core or the requester.
The requester changes ``csr_req`` only while ``core_req`` is low, which the
port asserts, so the value that crosses changes with ``core_req`` alone and
the cycles above hold. A0 has neither gate. Each gate is a spare AND2x2 from
the group nearest the flop that it feeds, ``request_qualified`` into the
first stage of ``u_req_sync`` and ``csr_ack_qualified`` into the D input of
``csr_ack``, and ``csr_req`` is taken behind its port buffer.

A request is taken only while ``core_req``, ``csr_ack`` and the synchronized
acknowledge are all low. The last condition keeps a late acknowledge of the
previous request from being taken for the next one. The next request can be
taken three edges after ``csr_ack`` rises, at R7 at the earliest. The held
registers have no reset, so a port reset cannot change an address or data
word while the core side reads it.

A port reset lasts at least seven ``reg_clk`` edges with its release, and the
core side finishes an access in under 20 ``core_clk`` cycles at the nominal
clocks. The core has therefore dropped the acknowledge of a request that the
reset cut off before the port can take the next one.

.. list-table:: Clock crossings
   :header-rows: 1

   * - from
     - to
     - scheme
   * - ``u_csr_port.core_req``, and in B0 and the grade ``csr_req`` through
       the AND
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

``core_rst_n`` goes to the west synchronizer ``u_core_reset_sync`` and to one
synchronizer in each column, and to nothing else. The release is timed from the
west synchronizer alone. It passes ``release_delay``, six registers whose last
one resets the sequencer and the register file, and the spine registers for the
columns. Each column pads its own path so that every unit leaves reset at the
same edge. Counting from edge 0, the first edge at which ``core_rst_n`` is
sampled high:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0, 1
     - synchronizer flops, the west output rises after edge 1
   * - 2 + c
     - spine register of column c takes the release
   * - 5
     - every column's chain reset register rises and drives its chains'
       ``core_rst_n`` (3 - c padding registers in column c)
   * - 6
     - the chains sample ``core_rst_n`` high (chain edge 0)
   * - 7
     - the columns' reset registers, the output registers' copies and
       ``release_delay[5]`` let go
   * - 8
     - every top unit sees its reset low: the top input register takes its
       first sample and the sequencer its first mark
   * - 9
     - chain edge 3: the chains take the sample of edge 8

The column synchronizers only assert. They release by edge 2, long before the
padded release, so they never decide the release edge.

The west synchronizer's output goes only to the D inputs of
``release_delay[0]``, of ``release_delay[5]`` and of column 0's spine
register, so the reset fans out from registers. ``release_delay[0]`` to ``[4]``
only shift the release. ``release_delay[5]`` also takes the synchronizer's
output, so that it falls at the first edge of a reset. A column synchronizer
drives only the reset of its output registers, and the port synchronizer only
``reg_release`` and the port's reset.

Let A be the first edge at which ``core_rst_n`` is sampled low.

- The sequencer and the register file are in reset from A + 1, through
  ``release_delay[5]``, which the west synchronizer clears at A. ``core_ack``
  can still rise at A.
- The output registers are in reset from A, through their column's
  synchronizer, so ``corrected_valid`` is low from the first cycle of a reset
  and ``corrected_data`` clears at once.
- Every chain's ``core_rst_n`` falls after A + 3, and the chains hold
  ``corrected_valid`` for up to two more cycles, which the output registers
  cover.
- The columns' own registers and the input registers are in reset from A + 6.
  What they pass on in those six cycles goes to registers that are in reset
  by then. A read in flight may still add its word to the core read data, but
  that read was not acknowledged, and the register file loads the read data
  again when it performs the request after the reset.
- The request synchronizer and ``core_ack`` stay out of the reset, as the
  section on the register file describes.

Register port
~~~~~~~~~~~~~

``reg_rst_n`` goes through ``u_reg_reset_sync`` and one more register,
``reg_release``. The port combines the two, so its reset is asserted from the
first edge of a port reset and ends one edge after the synchronizer's. The port
sees its reset low at edge 3, counting from the first edge at which
``reg_rst_n`` is sampled high, and takes a request that is high at that edge. A
port reset lowers ``core_req``, ``csr_ack`` and ``csr_rdata``. The core side
finishes an access that it has started and drops its acknowledge when it sees
``core_req`` low.

Reset crossings
~~~~~~~~~~~~~~~

In the functional mode the raw resets reach only the asynchronous pins of the
six synchronizers. Synthesis builds the west synchronizer's scan-mode
multiplexer with a consensus term that still takes ``core_rst_n`` as an input,
although the output does not depend on it with ``scan_mode`` at 0, so the
crossing check also lists the three registers that this multiplexer drives as
reached by ``core_rst_n``. On a synthesis of this RTL the check passes the
reset scheme. In the shift mode ``scan_mode`` hands both reset pins straight
to the logic, and the configuration lists that as a crossing of its own.

Scan
----

Chains 0 to 15 run through the two partitions of a column:
``scan_in[4 col + k]`` enters ``u_chain<col>.scan_in[k]``, whose
``scan_out[k]`` feeds ``u_chain<col+4>.scan_in[k]``, and that partition's
``scan_out[k]`` drives ``scan_out[4 col + k]``. Chains 16 and 17 hold the
top's ``core_clk`` registers and chain 18 its ``reg_clk`` registers. Their
outputs are tied low in the RTL, and the flow stitches them. The column
synchronizers, like the two at the west end, keep their asynchronously cleared
flops and stay off the chains.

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
   * - DET_THRESHOLD and its copy in each column
     - its write, reset
   * - OVERRIDE(c)
     - its write, reset
   * - a column's bus address and data, its read selects
     - a request entering the column
   * - a column's read register
     - the read passing the column
   * - shadows
     - word 0 read of the holder's value
   * - core read data
     - read access, read data back from the columns

Checks in the RTL
-----------------

Each top module asserts its own invariants in simulation: one bus strobe at a
time, one source of the read multiplexer, a mirrored mask, exclusive commands
and a bounded sample count, an acknowledge only at its fixed distance from an
access, no second access while the acknowledge is high, read data returning
only while the acknowledge is awaited, ``peak_any`` changing only before
``peak_update``, and on the port side no request and acknowledge at once
and, with the power-up fix, ``csr_req`` changing only while ``core_req`` is
low. The
checks of a module start one edge after the first edge that takes its reset,
because a random start state can hold ``rst`` low before any reset and
``disable iff`` sees the values after an edge. The flags for this are outside
synthesis, and the top's netlist is the same with and without them.

Unit bench
----------

``tests/unit/top_units_tb.sv`` runs ``iqc_top`` with a stand-in for
``iqc_chain`` that releases its reset as the chain does, has the chain's
five-edge sample latency, logs the commands it takes and drives peak maps and
results from the bench. Its ``peak_any`` is committed as in the chain, one edge
after its input register takes ``seq_ltf_start``, while its map follows the
bench at once for the vote tests. The clocks run at 892 ps and 10 ns, and for one phase
``core_clk`` runs at 30 ns. A checker follows every sample through the path,
with the reset windows. ``make -C tests/unit top_units`` builds the bench in
about 35 seconds and runs it in about 8, on the RTL with the power-up fix
(``make powerup-sources`` writes it). ``top_units_a0`` runs the power-up
orders alone on A0's RTL and passes only if they fail there: in each order a
pending write reaches its register at least once, and ``csr_ack`` rises
without a request.

- Mark rules: LTF at every j at the port cadence, 13 wrong positions, no mark,
  marks after a timeout, an LTF mark while idle, restarts (also on sample
  1,536), both marks on one sample in each state, strobes without a valid
  sample, the ignore window with seven and then eight chains done, estimation
  disabled before and during a packet.
- Vote at thresholds 0 to 8 with random maps, mirrors at tones 0, 5 and 47,
  and the latency of the mask register and of each column's mask copy for a
  map of column 3 and of column 0.
- Every register's reset value, unmapped addresses, writes to read-only
  registers, writable fields, and writes in effect at the chains when
  ``csr_ack`` rises, also with the slow core clock.
- Shadow reads across an update of the mask and of a peak map, live reads of
  other values, and the two chains of one column taking over its shadow in
  turn.
- Clear on read, with a no-tone flag and the error flag set in the access
  cycle of the clearing read.
- Peak results: ``peak_update`` once for an accepted packet, seven edges after
  the sequencer's decision and in the cycle in which the last column's
  ``peak_any`` arrives, none for an aborted packet, one for a restarted packet,
  the STATUS field after each and after a core reset, and a model of the B0
  flag that is cleared by its read while ``peak_any`` stays high.
- Gain range: no-estimate flags from ``status_gain_range`` alone and together
  with ``status_no_tone``, TONES bit 8 set, kept through reads, cleared by a
  done without the strobe and by a core reset, for each chain on its own.
- Core reset: a request during the reset, a write during the reset, a read
  whose acknowledge the port caught before the reset, resets at 32 points
  after the core acknowledge for reads of CONTROL and writes of OVERRIDE_EN
  (each performed once, reads with the old data and writes lost), a reset of
  200 cycles right after the acknowledge of an OVERRIDE_EN write, resets at 12
  points after the access (performed again after the reset unless the
  acknowledge rose first, which it does at the last three), and a request in
  the first cycle after the reset ends.
- Port reset during a write at six points and while ``csr_ack`` is high, a
  request held through the reset, and a packet that runs on across the port
  resets.
- Reset release: every chain samples its reset high at edge 6, a detect mark at
  edge 7 is dropped and one at edge 8 is taken, and the sample path drops the
  sample of edge 7 and corrects that of edge 8.
- Power-up orders, each with a pending write to CONTROL, DET_THRESHOLD,
  OVERRIDE(3) or OVERRIDE_EN(5) forced into the port's request register and
  held registers as a power-up state, ``csr_req`` low and the core's side
  ready to take it: the core reset released 11 cycles after power-up and the
  port reset 21 core cycles later, and both resets together just after a
  ``reg_clk`` edge with the core reset at four cycles. ID and every RW
  register are then read at their reset values. A ninth power-up has the
  acknowledge already through the port's synchronizer, and over the whole run
  ``csr_ack`` must never rise while ``csr_req`` is low.
- Scan joining of the sixteen partition chains.

.. list-table:: Figures measured by the unit bench
   :header-rows: 1

   * - figure
     - value
   * - ``csr_ack`` after the edge that takes the request
     - 4 ``reg_clk`` edges
   * - next request taken after the previous one
     - 7 ``reg_clk`` edges
   * - ``core_ack`` after ``core_req`` rises
     - 13 ``core_clk`` edges
   * - mask register after a map of column 0 changes
     - 5 edges
   * - mask copies of columns 0 to 3 after a map of column 0 changes
     - 8, 7, 6 and 5 edges
   * - access of a request pending through a core reset, and its
       ``core_ack``
     - registered at edges 8 and 18 after the release
   * - checks
     - 1,021 passed

The bench was seen to fail on each of these changed copies of the present
RTL: ``core_ack`` in the core reset, the request synchronizer in the core
reset, ``peak_update`` one edge early (by the register file's assertion) and
one edge late, ``peak_update`` also on an abort, the no-estimate flag without
the gain range, TONES bit 8 loaded without ``status_done``, and
``release_delay[5]`` one stage early. It failed on these changed copies of the
RTL before the reset rework:

- sequencer: LTF window one sample off, timeout one sample early, marks taken
  without a valid sample, enable ignored, restart refused, ignore window
  skipped;
- resets: chain release one stage late, a column's reset released one edge
  early, the west release one stage early, output registers without the
  immediate assertion, port release one edge early;
- vote: compare by greater-than, mirror missing, a column's count without the
  count from the west, a column's mask copy bypassed;
- register file and columns: acknowledge one cycle early (seen only by the
  latency figure), read data from the columns dropped, the DET_THRESHOLD copy
  on the wrong address, a column's status register dropping the chains east of
  it, no settle time (which the reset rework removed), DONE never cleared,
  same-cycle set lost for either sticky flag;
- shadows: tag ignored, a column's shadow loaded from the wrong chain, mask
  reads leaving the columns' tags alone;
- port and outputs: no wait for a falling acknowledge, port reset without a
  clear of ``csr_rdata``, output register without hold, scan chains of a
  column rotated.
