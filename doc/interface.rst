Howlite-IQC interface
=====================

This is what chip integration and a testbench see of Howlite-IQC: the ports of
the top and of the chain partition, the register map, the register-port
protocol, and what each reset does. The function behind it is given in the
Howlite-IQC specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.12 GHz (1.2 GHz in the 1.2 GHz grade)
   * - ``reg_clk``
     - in
     - 1
     -
     - 100 MHz register-port clock, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``rx_data``
     - in
     - 256
     - core_clk
     - chain c in bits [32c+31:32c], I in the upper half
   * - ``rx_valid``
     - in
     - 8
     - core_clk
     - bit c qualifies chain c; all bits high in the same cycles
   * - ``timing_pkt_detect``
     - in
     - 1
     - core_clk
     - one-cycle strobe on the valid sample that starts an STF period
   * - ``timing_ltf_start``
     - in
     - 1
     - core_clk
     - one-cycle strobe on the first sample of the first LTF symbol
   * - ``corrected_data``
     - out
     - 256
     - core_clk
     - corrected samples, laid out as ``rx_data``
   * - ``corrected_valid``
     - out
     - 8
     - core_clk
     - bit c qualifies chain c
   * - ``csr_req``
     - in
     - 1
     - reg_clk
     - request, four-phase
   * - ``csr_write``
     - in
     - 1
     - reg_clk
     - 1 for a write, held with ``csr_req``
   * - ``csr_addr``
     - in
     - 8
     - reg_clk
     - word address, held with ``csr_req``
   * - ``csr_wdata``
     - in
     - 32
     - reg_clk
     - write data, held with ``csr_req``
   * - ``csr_ack``
     - out
     - 1
     - reg_clk
     - acknowledge, four-phase
   * - ``csr_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``csr_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - shift
     - test mode: reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 19
     - shift
     - chains 0 to 15 run through the two chains of column c/4, 16 and 17
       through the top's core_clk registers, 18 through its reg_clk registers;
       bits 0 to 15 sit on the south edge under their column, 16 to 18 on the
       west edge
   * - ``scan_out``
     - out
     - 19
     - shift
     - chain outputs; bits 0 to 15 sit on the north edge over their column,
       16 to 18 on the west edge

A corrected sample leaves on ``corrected_data`` exactly 7 cycles after its
input sample arrived on ``rx_data``, with ``corrected_valid`` high in that
cycle. Between valid samples ``corrected_data`` holds its last value. In the
functional mode ``scan_en`` and ``scan_mode`` must be 0. In test, a change of
either pin comes at least six core periods (5.357 ns, or 5.0 ns in the
1.2 GHz grade) ahead of the next edge of either clock, which the layout's
timing of both pins takes as given.

Chain partition ports
---------------------

Every input is registered inside the partition, and every output comes from a
register. The exceptions are ``core_rst_n``, which enters the partition's reset
synchronizer, and the scan ports.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clock, and the top's synchronized reset (synchronized again inside)
   * - ``rx_data``, ``rx_valid``
     - in
     - 32, 1
     - samples from the top's input register
   * - ``corrected_data``, ``corrected_valid``
     - out
     - 32, 1
     - corrected samples to the top's output register
   * - ``seq_stf_start``
     - in
     - 1
     - the sample at the port one cycle earlier is STF sample 0
   * - ``seq_ltf_start``
     - in
     - 1
     - the sample at the port one cycle earlier is LTF sample 0; commits the
       pending peak map
   * - ``seq_abort``
     - in
     - 1
     - drops the packet in progress
   * - ``peak_map``, ``peak_any``
     - out
     - 96, 1
     - committed peak map and its OR
   * - ``avoid_mask``
     - in
     - 96
     - mask from the vote
   * - ``cfg_det_threshold``
     - in
     - 32
     - DET_THRESHOLD
   * - ``cfg_override_value``, ``cfg_override_en``
     - in
     - 32, 1
     - the chain's OVERRIDE registers
   * - ``status_estimate``
     - out
     - 32
     - coefficient estimate, I in [31:16], Q in [15:0], 15 fractional bits
   * - ``status_tones``
     - out
     - 7
     - tones used by the last estimate
   * - ``status_done``
     - out
     - 1
     - one-cycle strobe when the packet ends, with the estimate written, no
       tone used or the estimate dropped for its gain
   * - ``status_no_tone``
     - out
     - 1
     - one-cycle strobe with ``status_done`` when no tone was used
   * - ``status_gain_range``
     - out
     - 1
     - one-cycle strobe with ``status_done`` when the packet's common gain
       was outside its window and the estimate was dropped
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the partition's four chains

Register map
------------

Addresses are word addresses. An unmapped address reads 0 and ignores writes,
a write to a read-only register is ignored, and bits outside a register's
fields read 0. A CONTROL write that changes the vote threshold changes the mask
at once, without waiting for a packet. Every write is in effect in
every chain before ``csr_ack`` rises.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x495143A0
     - design and revision
   * - 0x01
     - CONTROL
     - RW
     - 0x00000021
     - [0] estimate enable, [7:4] vote threshold
   * - 0x02
     - DET_THRESHOLD
     - RW
     - 0x00000400
     - tone power above which a tone is a peak
   * - 0x03
     - STATUS
     - RO, part clear on read
     - 0
     - [7:0] done per chain, [15:8] peak_any per chain, [23:16] no estimate
       per chain (sticky), [24] timing-mark error (sticky), [25] reserved,
       reads 0
   * - 0x04 to 0x06
     - MASK0 to MASK2
     - RO, shadowed
     - 0
     - avoid mask, tones 32w to 32w + 31 in word w
   * - 0x10 + 16c
     - ESTIMATE(c)
     - RO
     - 0
     - chain c's estimate, I in [31:16], Q in [15:0]
   * - 0x11 + 16c
     - OVERRIDE(c)
     - RW
     - 0
     - chain c's override coefficient
   * - 0x12 + 16c
     - OVERRIDE_EN(c)
     - RW
     - 0
     - [0] use OVERRIDE(c) in chain c's compensator
   * - 0x13 + 16c
     - TONES(c)
     - RO
     - 0
     - [6:0] tones used by chain c's last estimate, [8] the last packet's
       estimate was refused for its gain range
   * - 0x14 + 16c to 0x16 + 16c
     - PEAK(c) words 0 to 2
     - RO, shadowed
     - 0
     - chain c's committed peak map, tones 32w to 32w + 31 in word w

DET_THRESHOLD is compared with the tone power of the specification's jammer
detector. Its reset value suits a composite input level of -25 to -10 dBFS.
Software should scale it with the receive gain, because no single value finds
a jammer at 0 dB SJR at -25 dBFS without marking signal tones as peaks at
-10 dBFS.

DONE(c) is cleared when a packet starts (an accepted detect mark) and set by
chain c's ``status_done``. The peak_any field takes the ``peak_any`` of all
eight chains at once, a few cycles after a packet's LTF mark is accepted, so it
changes only with an accepted packet and with a core reset. The no-estimate
flag of chain c is set by its ``status_no_tone`` or its ``status_gain_range``.
A sticky flag is cleared by a read of STATUS, and a flag that is set in the
same cycle as that read stays set. This holds for every clear-on-read flag.

TONES(c) bit 8 is loaded at every ``status_done`` of chain c, with 1 when
``status_gain_range`` comes with it and 0 otherwise. A refused estimate leaves
ESTIMATE(c) and TONES(c) bits [6:0] as they were, so these still describe the
last estimate that was written.

Multi-word values (the mask and each peak map) are read through one shadow
register. A read of word 0 returns the live word and loads words 1 and 2 of the
same value into the shadow. A read of word 1 or 2 returns the shadow if the
last word-0 read was of the same value, and the live word otherwise. A packet's
update between the reads of one value therefore cannot tear it.

Register-port protocol
----------------------

The port uses a four-phase handshake on ``reg_clk``. The requester raises
``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata``, holds them until
``csr_ack`` rises, then lowers ``csr_req``. The port lowers ``csr_ack`` after
it sees ``csr_req`` low, and the requester may raise the next request once
``csr_ack`` is low. ``csr_rdata`` is valid while ``csr_ack`` is high after a
read, and holds its value until the next read completes. ``csr_ack`` rises
four ``reg_clk`` edges after the edge that takes the request with
``core_clk`` at 1.12 GHz, and three or four edges after it in the 1.2 GHz
grade. The next request can be taken three edges after ``csr_ack`` rises,
also when that acknowledge came after a core reset.

Requests are performed one at a time in the order given, so two requests to one
address take effect in that order. A register write and a packet's update of
the same register (ESTIMATE, TONES, STATUS flags) in the same core cycle: the
packet's update wins for read-only fields, which software cannot write.

A request that the core has acknowledged is never performed again, also
across a core reset, and a request that a core reset cut off before the
acknowledge is performed once the core has left reset. The section on resets
gives the timing.

Resets
------

Both resets are asynchronous in assertion and synchronized on deassertion in
their own domain. Each must be held low for at least four cycles of its
running clock.

At power-up both resets must be applied, in either order, and ``csr_req`` must
stay low from power-up until the register port has left its reset. The
request that crosses into the core domain is the port's request register
ANDed with ``csr_req``, so whatever the order, the core performs only
requests raised after the port's reset, and every register leaves both
resets at its reset value. After power-up either reset may be applied alone.

A0 has no such AND, and in A0 the core can perform a request that nobody
made. If ``core_rst_n`` is released before ``reg_clk`` has had a rising edge
with ``reg_rst_n`` low, the core can take the port's power-up request
register and held request for a request, and write CONTROL, DET_THRESHOLD,
OVERRIDE(c) or OVERRIDE_EN(c) with a random word, which the port's reset
later does not undo. Before its first reset the A0 port can also raise
``csr_ack`` with ``csr_req`` low. An A0 chip avoids both with this order:
``reg_rst_n`` low from power-up, before the first rising edge of ``reg_clk``,
``core_rst_n`` released only after ``reg_clk`` has had a rising edge with
``reg_rst_n`` low, and ``core_clk`` running for at least four cycles while
``reg_rst_n`` is low, since A0's core side of the port settles from the
port's reset.

Let edge 0 be the first rising edge of ``core_clk`` at which ``core_rst_n`` is
sampled high. The core domain leaves reset at edge 8 in every unit at once:
samples and timing marks on the ports at edges 0 to 7 are dropped, and the
sample at edge 8 is the first that is corrected. Likewise the register port
leaves reset at edge 3 of ``reg_clk``, counting the first edge at which
``reg_rst_n`` is sampled high as edge 0, and a request that is high then is
taken.

Core reset
~~~~~~~~~~

A core reset alone returns every core-domain register to its reset value: the
sequencer, every chain, the vote and mask, the register file and its flags.
``corrected_valid`` and ``corrected_data`` are 0 from the second edge of the
reset until the first valid sample that enters after it, and samples arriving
during the reset are dropped.

Let A be the first ``core_clk`` edge at which ``core_rst_n`` is sampled low.
The core acknowledges a request at the thirteenth ``core_clk`` edge after the
``reg_clk`` edge that takes it, and A decides what a reset does to the
request:

.. list-table::
   :header-rows: 1

   * - request
     - outcome
   * - acknowledged by the core at A or before
     - ``csr_ack`` rises, during the reset or after it. A read returns the
       data from before the reset. The request is not performed again, so a
       write is lost to the reset and a STATUS read clears no flag after it.
   * - pending at the port, or taken by the core but not acknowledged by A
     - no ``csr_ack`` while the core is in reset. The core takes the request
       at edge 8 after the release at the earliest and performs it as a new
       one: a read returns the values after the reset, and a write applies
       after it.

Part of a write that was cut off may have reached its register before the
reset, which then returns it to its reset value until the write is performed
again. The core takes no new request while it is in reset.

Register-port reset
~~~~~~~~~~~~~~~~~~~

A register-port reset alone lowers ``csr_ack`` and ``csr_rdata`` from its first
edge and drops a request in progress. The core domain finishes an access that
it had started and drops its acknowledge once the request has fallen, and
nothing else in the core domain changes. A request that is high in the first
cycle after the reset ends is taken.
