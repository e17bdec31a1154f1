Integration notes
=================

Chip integration takes Howlite-IQC as one hard macro, the top ``iqc_top``
with its eight copies of the chain partition ``iqc_chain`` inside. The macro
is 637.632 x 216.27 um in ``top-finish-8`` and runs ``core_clk`` at 1.12 GHz.
It sits between the decimators, which feed its south edge, and the main FFT,
which takes the corrected samples from its north edge. The register port,
both clocks, both resets and the test pins enter on the west edge, and
nothing enters from the east.

Two revisions are released:

- A0, the partition ``finish-8`` placed eight times in the top
  ``top-finish-8``
- B0, the metal-only respin of both levels, ``b0-eco-4`` and
  ``top-b0-eco-5``, which adds the sticky peak flag, the deep-fade floor and
  the power-up fix of the register port

B0 keeps the outline and pins of A0 at both levels, so the chip floorplan and
routing stay as they are when B0 replaces A0. A second speed grade of A0 runs
``core_clk`` at 1.2 GHz on the same outlines and pins (The 1.2 GHz grade,
below).

Views
-----

``make handoff`` writes the views of both levels of A0 and B0 into
``build/handoff/REVISION/LEVEL/``, where REVISION is ``a0`` or ``b0`` and
LEVEL is ``iqc_chain`` or ``iqc_top``. Each view is copied or written from
the finished layout of its level, and the target stops on any view that it
cannot write. Integration needs the ``iqc_top`` folders. The ``iqc_chain``
folders are there to read the top's DEF or to check the top flat.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - finished layout, with each partition as a cell of its own in the top
   * - ``LEVEL.lef``
     - abstract (see below)
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model at the SS, TT and FF corner
   * - ``LEVEL.v``
     - routed netlist
   * - ``LEVEL.pg.v``
     - routed netlist with the VDD and VSS connections of every instance
   * - ``LEVEL.spef``
     - parasitics of the flow's extraction, one file for all corners because
       ASAP7 has one extraction rule set
   * - ``LEVEL_MODE_CORNER.sdc``
     - constraints of the ``func`` or ``shift`` mode at the ``slow``,
       ``typical`` or ``fast`` corner, in ps
   * - ``build/handoff/README.rst``
     - what each view is and how it was written
   * - ``build/handoff/MANIFEST``
     - every view with its size and SHA-256

.. list-table:: Layouts behind the folders
   :header-rows: 1

   * - revision
     - ``iqc_chain``
     - ``iqc_top``
   * - ``a0``
     - ``finish-8``
     - ``top-finish-8``
   * - ``b0``
     - ``b0-eco-4``
     - ``top-b0-eco-5``

The manifest is written only when every view of both revisions is present and
well formed, and an SDC that still counts a delay from a pin inside the block
counts as malformed. Each SDC is read back in plain OpenSTA with the Liberty
views of its corner, the routed netlist and the SPEF of its folder, and the
top's with the partition views of the same revision. Any message while the
file is read stops the target. The logs in ``build/handoff/logs/REVISION/``
hold ``check_setup``, the paths from ``rx_data[0]`` and to
``corrected_data[0]`` and the worst setup and hold slack. The netlists
contain fill and tap cells, which have no timing view, so the timer lists
them as black boxes.

Each Liberty view is written in a session with one corner loaded, from the
finished database and its own SPEF, with the layout constraints less the
driving cells. The top's view reads the partition views of the same corner
and revision. Path exceptions with ``-through`` or ``-to`` are left out of a
model, so the top's model times the bounded crossings between ``core_clk``
and ``reg_clk`` as ordinary paths, which is tighter than the constraints.

The files in ``constraints/`` are not hand-off views. They source port-budget
procedures from the sign-off command's installation and take their mode from
``SIGNOFF_MODE``, so only sign-off can read them.

Abstracts
~~~~~~~~~

The top's abstract closes every layer in use over the whole macro. Its pins
end on the outline, on M4 along the west edge and on M5 along the north and
south edges. The M4 and M5 obstruction is opened along each pin's own track,
from the deepest pin end out to the edge, 0.036 um each side of the pin's
centre line, and is given a design rule width of 0.024 um. The top's metal
reaches 27 nm past the north and south edges, so both layers stay closed
100 nm past the outline except along the pin tracks. The script that opens
the tracks refuses to write the abstract if metal of another net lies in an
opening.

The partition abstract in the ``iqc_chain`` folders is the copy that the top
was routed and signed off with. M1 to M5 are closed over the partition, M5
is open along its pin tracks, and M6 is open in the nine bands that the top's
buses take. The B0 folder holds the same A0 copy.

Sign-off results
~~~~~~~~~~~~~~~~

.. list-table:: Worst slack in release 1.2 (``runs/release-1.2.rst``)
   :header-rows: 1

   * - layout
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``finish-8``
     - +47.1
     - +11.7
   * - ``b0-eco-4``
     - +34.3
     - +11.7
   * - ``top-finish-8``
     - +37.1
     - +9.3
   * - ``top-b0-eco-5``
     - +37.2
     - +9.4

Pins
----

The signal pins below are those of the finished DEF of ``top-finish-8``.
The DEF of ``top-b0-eco-5`` has the same pins. Each pin is 0.024 x 0.192 um
on a track of its layer.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
   * - south
     - M5
     - 280
     - ``rx_data[255:0]``, ``rx_valid[7:0]``, ``scan_in[15:0]``
   * - north
     - M5
     - 280
     - ``corrected_data[255:0]``, ``corrected_valid[7:0]``,
       ``scan_out[15:0]``
   * - west
     - M4
     - 89
     - ``csr_req``, ``csr_write``, ``csr_addr[7:0]``, ``csr_wdata[31:0]``,
       ``csr_ack``, ``csr_rdata[31:0]``, ``reg_clk``, ``reg_rst_n``,
       ``core_clk``, ``core_rst_n``, ``timing_pkt_detect``,
       ``timing_ltf_start``, ``scan_en``, ``scan_mode``,
       ``scan_in[18:16]``, ``scan_out[18:16]``
   * - east
     -
     - 0
     -

The south and north edges are split by column. Column k (0 to 3, from the
west) holds chains k and k + 4, and its run of pins lies over its two
partitions:

- south: ``rx_data[32k+31:32k]``, ``rx_data[32k+159:32k+128]``,
  ``rx_valid[k]`` and ``rx_valid[k+4]``, then ``scan_in[4k+3:4k]`` at the
  east end of the run
- north: the same bits of ``corrected_data`` and ``corrected_valid``, then
  ``scan_out[4k+3:4k]``

The runs span x = 15.2 to 154.4, 174.5 to 313.8, 333.9 to 473.2 and 493.2 to
632.6 um. On the west edge, from the south, the register port, ``reg_clk``
and ``reg_rst_n`` take y = 4.6 to 98.5 um, then ``timing_pkt_detect``,
``timing_ltf_start``, ``core_rst_n``, ``core_clk``, ``scan_en`` and
``scan_mode`` cross the spine at y = 104.0 to 112.3 um, and ``scan_in[18:16]``
and ``scan_out[18:16]`` follow at y = 125.1 to 204.4 um. The bit order of
every port is given in the interface specification, Top ports.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
   * - ``core_clk``
     - 892.9 ps (1.12 GHz)
     - 10 ns
   * - ``reg_clk``
     - 10 ns
     - 10 ns

The two clocks are asynchronous. Inside the macro the register port crosses
by a four-phase handshake, and each crossing is bounded to one core period.
Both clocks are constrained with 27 ps of setup and 8 ps of hold uncertainty
and 5% early and late derates on cells and wires.

The top's tree balances the port registers against the partitions' own
trees, so the port registers are clocked well after ``core_clk`` at its pin.
Sign-off's timing run on ``top-finish-8`` gives the following arrivals, the
same in both modes. The mean is taken over the 550 ``core_clk`` and the 75
``reg_clk`` port registers. The reference is the register near the mean that
the port budgets count from, with its early and late arrival and the point
midway between them.

.. list-table:: Clock arrival at the port registers, ``top-finish-8`` (ps)
   :header-rows: 1

   * - clock
     - corner
     - mean
     - farthest register from the mean
     - reference early
     - reference late
     - reference midway
   * - ``core_clk``
     - SS
     - 611.5
     - 36.8
     - 568.6
     - 654.1
     - 611.4
   * - ``core_clk``
     - TT
     - 455.3
     - 40.0
     - 424.6
     - 486.1
     - 455.3
   * - ``core_clk``
     - FF
     - 363.1
     - 40.2
     - 339.4
     - 387.2
     - 363.3
   * - ``reg_clk``
     - SS
     - 133.8
     - 3.8
     - 118.9
     - 147.4
     - 133.2
   * - ``reg_clk``
     - TT
     - 95.4
     - 6.4
     - 87.5
     - 103.8
     - 95.6
   * - ``reg_clk``
     - FF
     - 73.8
     - 8.0
     - 68.1
     - 80.6
     - 74.4

The ``core_clk`` reference is
``gen_column[3].u_column.u_readback.read_data[20]`` at SS,
``gen_input[7].u_input.sample_valid`` at TT and
``gen_column[2].u_column.count[68]`` at FF. The ``reg_clk`` reference is
``u_csr_port.csr_rdata[17]`` at SS and ``u_csr_port.held_write`` at TT and
FF. In the functional mode sign-off holds every ``core_clk`` port register
within 44.6 ps (5% of the period) of the mean at each corner.

The decimators' output registers and the main FFT's input registers must be
clocked with the same latency as the macro's port registers. The chip's tree
therefore has to reach the macro's ``core_clk`` pin earlier than those
registers, by the latency that the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the top's Liberty view give. The same holds
for the registers on ``reg_clk`` that drive and take the register port.
Timed from ``core_clk`` at the macro pin instead, the corrected samples would
miss their 400 ps by far. No ``set_clock_latency`` may be put on the macro's
clocks, because the Liberty view already carries the latency in every arc.

Port budgets
------------

The constraints count every port budget from the mean clock arrival at the
port registers, through the reference register above. The inputs have a
``BUFx2_ASAP7_75t_R`` as driving cell and the outputs 5 fF of load.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional mode, max
     - shift mode, max
     - min
   * - ``rx_data``, ``rx_valid``, ``timing_pkt_detect``,
       ``timing_ltf_start``
     - ``core_clk``
     - input 360 ps
     - input 5 ns
     - 0
   * - ``corrected_data``, ``corrected_valid``
     - ``core_clk``
     - output 400 ps
     - output 5 ns
     - 0
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - ``reg_clk``
     - input 5 ns
     - input 5 ns
     - 0
   * - ``csr_ack``, ``csr_rdata``
     - ``reg_clk``
     - output 5 ns
     - output 5 ns
     - 0
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - ``core_clk``
     - 446.45 ps, half the period
     - 5 ns
     - 0
   * - ``scan_in[18]``, ``scan_out[18]``
     - ``reg_clk``
     - 5 ns
     - 5 ns
     - 0
   * - ``core_rst_n``
     - ``core_clk``
     - max delay 892.9 ps
     - max delay 10 ns
     - no hold check
   * - ``reg_rst_n``
     - ``reg_clk``
     - max delay 10 ns
     - max delay 10 ns
     - no hold check
   * - ``scan_en``, ``scan_mode``
     -
     - held at 0
     - held at 1
     -

The decimators may thus take 360 ps from their clock edge to the macro's
pins, and the main FFT gets 400 ps from the pins to its registers.

The hand-off SDC turns each budget into a number against the clock edge at
the clock port, that is at the input of the clock port's driving cell, so
that plain OpenSTA reads it without the sign-off command. Each delay has the
reference register's arrival midway between early and late added for an
input, or taken off for an output, as the mean that the budgets count from
is taken. The arrival differs by corner, so there is one file for each mode
and corner, to be read with the Liberty view of the same corner. The head of
each file names the reference registers and lists their early, late and
midway arrivals and the mean over the port registers.

Sign-off counts from the reference register's early or late arrival and
credits the part of the top's tree that it shares with the register at the
other end of the path. A number carries neither, so the 5% derates of the
latency up to the reference register are left to the chip's own timing, in
which the registers on the other side of each port have their own. Read back
with the routed netlist and SPEF, every hand-off SDC of both revisions passes
setup and hold at its corner (``make handoff`` in release 1.0: worst hold
+10.9 ps at FF in the top of both revisions, worst setup +25.4 ps at SS in
the B0 partition, where sign-off reads +34.3 ps).

The read-back is lower than sign-off because of the parasitics alone. The
hand-off SPEF is the layout tool's own extraction, which gives the partition
30.5 pF of wire capacitance where sign-off's extraction gives 27.7 pF (about
15% more on the median net, from the same rules file). On the B0 partition's
worst path, from ``u_ratio.g_lane[1].u_lane.slot[2]`` to
``u_ratio.sum_im[42]``, the data arrive 9.0 ps later with it, and the two
clocks move alike. Read back with sign-off's SPEF instead, the hand-off SDC
and netlist give sign-off's figures on every register endpoint (+34.3 ps for
B0 and +47.1 ps for A0). A0 shows the same gap, +38.2 ps against +47.1 ps on
``u_fft.u_butterfly.imag_sine_low[31]``. Chip integration should therefore
expect the read-back figures, +25.4 ps for the B0 partition and +38.2 ps for
A0's, from the hand-off views, since the SPEF and the Liberty views both carry
the layout tool's extraction. On port paths the hand-off SDC also differs
from sign-off by a fixed amount, because it counts from the reference's
midway arrival: at SS outputs are 18.9 ps tighter in setup and 24.0 ps
tighter in hold than in sign-off, and inputs as much looser. This decides the
worst slack only at TT and FF and in the shift mode, where a port path is the
worst one.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously and
released through synchronizers in their own domains.

- Each reset must be held low for at least four cycles of its running clock.
- At power-up both resets must be applied, in either order, and ``csr_req``
  must stay low until the register port has left its reset. After power-up
  either reset may be applied alone.
- A0 must see ``reg_rst_n`` low from power-up, before the first rising edge of
  ``reg_clk``, and ``core_rst_n`` released only after ``reg_clk`` has had a
  rising edge with ``reg_rst_n`` low, with ``core_clk`` running for at least
  four cycles while ``reg_rst_n`` is low. In any other order its core can
  perform a request that nobody made (P1 under Known weaknesses). B0 and the
  1.2 GHz grade need no such order.
- The core domain leaves reset at edge 8, counting the first ``core_clk``
  edge at which ``core_rst_n`` is sampled high as edge 0. Samples and timing
  marks at edges 0 to 7 are dropped.
- The register port leaves reset at edge 3 of ``reg_clk``, counted the same
  way.
- In test, ``scan_mode`` bypasses both synchronizers, so the reset ports
  drive the resets directly while the chains shift.

What a core reset does to a register request in flight is given in the
interface specification, Resets.

Power
-----

The macro has one supply, VDD at 0.7 V, with VSS as its return. Power on the
workload bench, from release 1.0:

.. list-table::
   :header-rows: 1

   * - rail
     - level
     - A0 (mW)
     - B0 (mW)
   * - VDD
     - ``iqc_chain``, each
     - 41.5 (``finish-8``)
     - 41.5 (``b0-eco-4``)
   * - VDD
     - ``iqc_top``, with its eight partitions
     - 339.6 (``top-finish-8``)
     - 339.6 (``top-b0-eco-5``)

The top's sign-off counts each partition at 41.6 mW, the figure of the
partition's own sign-off on the top's workload. The partition's sign-off
counts each SRAM active at a fixed figure, 3 mW for each of its six
``fakeram7_128x64`` and 5 mW for its ``fakeram_256x64``.

Supply comes from bumps over the macro. VDD and VSS bumps each stand on a
40 um square lattice, the VSS lattice moved by 20 um in both directions. The
VDD pads are centred at x = 8.8 + 40i um and y = 8.1 + 40j um (i = 0 to 15,
j = 0 to 5, 96 bumps), and the VSS pads at x = 28.8 + 40i um and
y = 28.1 + 40j um (i = 0 to 15, j = 0 to 4, 80 bumps). Each 16 um pad lands
on the four 1.6 um M9 straps of its own net, which run 5 um apart from die
edge to die edge. Sign-off feeds the grid at 1,152 VDD and 960 VSS points on
the strap centre lines, 5 um apart within each pad. The layers below M9 are
given in the top floorplan, Power grid and bumps.

The static drop is shared between the levels as 0.8% of the supply inside
the partition and 1.7% at the top (11.9 mV at 0.7 V). The drop figures hold
for this bump grid.

.. list-table:: Static drop in release 1.0
   :header-rows: 1

   * - level
     - limit
     - A0
     - B0
   * - ``iqc_chain``
     - 0.8%
     - 0.44% (``finish-8``)
     - 0.44% (``b0-eco-4``)
   * - ``iqc_top``
     - 1.7%
     - 1.36% (``top-finish-8``)
     - 1.36% (``top-b0-eco-5``)

Scan
----

The macro has 19 scan chains. Every scan flop is an SDFH, which has QN only,
so each one inverts.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - path
     - flops
   * - 0 to 15
     - ``core_clk``
     - ``scan_in[c]`` on the south edge, partition chain c mod 4 of
       ``u_chain<k>`` and then of ``u_chain<k+4>`` for k = c / 4,
       ``scan_out[c]`` on the north edge
     - 2,770 (c mod 4 = 0 to 2), 2,764 (c mod 4 = 3)
   * - 16
     - ``core_clk``
     - west edge, east through the south strip and back through the lower
       spine
     - 1,774
   * - 17
     - ``core_clk``
     - west edge, east through the upper spine and back through the north
       strip
     - 1,774
   * - 18
     - ``reg_clk``
     - west edge, the register port's flops
     - 78

The partition chains of ``finish-8`` hold 1,385, 1,385, 1,385 and 1,382
flops, and chains 0 to 15 each run through two of them. Chains 16 to 18 are
counted in the clock-tree stage of ``top-finish-8``, where they are stitched
again by clock leaf. B0 keeps the chains of A0, and the spare flop that holds
the B0 peak flag is on chain 16 or 17.

Shift protocol:

- In the functional mode ``scan_en`` and ``scan_mode`` must be 0.
- For shift both are 1, and both clocks run at 100 MHz. ``scan_mode``
  bypasses the reset synchronizers.
- A change of ``scan_en`` or ``scan_mode`` must come at least six core
  periods (5.357 ns) ahead of the next edge of either clock. The layout flow
  times both pins on that assumption, with a multicycle of six core periods.

Software
--------

After a core reset, software writes DET_THRESHOLD for the receive gain in use
and CONTROL (estimate enable, vote threshold), then leaves the macro to
estimate on every packet. Each packet's results appear in ESTIMATE, TONES,
PEAK and MASK, and STATUS shows which chains finished. A corrected sample
leaves exactly 7 core cycles after its input sample arrived. An override
coefficient can replace a chain's estimate at any time, and every write is in
effect in every chain before ``csr_ack`` rises. The register map is in the
interface specification, Register map.

B0 differs from A0 in three ways that software can see. ID reads 0x495143A0
in both revisions.

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B0
   * - STATUS bit 25
     - reserved, reads 0
     - sticky peak flag, set when a packet's peak results arrive with
       ``peak_any`` of any chain and cleared by a STATUS read or a core
       reset. A set wins over a clear in the same cycle.
   * - deep-fade floor of the ratio lanes
     - every used tone enters the mean
     - a tone is summed and counted only while its \|D\|^2 is at least
       2^56, 18 to 27 dB below the packet's strongest tones
   * - TONES(c) bits [6:0]
     - tones used
     - tones used, less those under the floor
   * - registers after power-up
     - at reset values only with the power-up order of Resets
     - at reset values in any order of the two resets

A B0 packet whose tones all fall under the floor ends like one with no used
tone, and it sets the chain's no-estimate flag and keeps ESTIMATE(c) and
TONES(c). In the reference model's floor sweep (the ratio estimator
arithmetic note, Hooks for B0) the deep fade gains about 20 dB of rejection
at the median and at the 10th percentile, and the flat channel at 40 dB SNR
gives up 0.4 dB of median.

The 1.2 GHz grade
-----------------

The 1.2 GHz grade is the same macro with ``core_clk`` at 833.3 ps in the
functional mode. It is built from A0's netlists, on A0's outlines, pins and
macro places, so a chip can take either grade without a change to its
floorplan or routing, and its top carries the power-up fix of B0, wired in
two spare cells by the same ECO. The grade's layouts are the partition
``finish-1200-1`` and the top ``top-1200-eco-1``, which is ``top-1200-2``
with that ECO, and ``make handoff`` writes their views into
``build/handoff/1200/iqc_chain`` and ``build/handoff/1200/iqc_top``, by the
same rules as A0's. The cells keep the names ``iqc_chain`` and ``iqc_top``.

What differs from the 1.12 GHz macro:

- every timing view, SDC and SPEF, since the layouts were repaired for the
  shorter period (SLVT on 7.6% of the partition's cells and 5.4% of the
  top's, against 4.5% and 3.3%)
- the budgets that are a share of the period: the scan ports, the
  partition's ports and the reset's bound (tables below)
- the test pins' multicycle of six core periods, 5.0 ns in place of 5.357 ns
- the power and the static drop
- the top's hold buffers (1,802 against 1,942): one input strip leads the
  tree by a leaf buffer, where six do in A0, so the input strips carry more
  hold buffers and the output strips almost none (the grade's run record)

Pins, scan chains, the register map and every count of ``core_clk`` cycles
are those of A0, and the power-up rules are those of B0. The register port's
``csr_ack`` rises three or four ``reg_clk`` edges after the edge that takes
the request, against four in A0, because the core's acknowledge at its
thirteenth edge comes sooner in time (interface, Register-port protocol).

.. list-table:: Clock arrival at the port registers, ``top-1200-eco-1`` (ps)
   :header-rows: 1

   * - clock
     - corner
     - mean
     - farthest register from the mean
     - reference register
   * - ``core_clk``
     - SS
     - 607.2
     - 40.1
     - ``gen_column[3].u_column.count[236]``
   * - ``core_clk``
     - TT
     - 463.2
     - 34.0
     - ``gen_column[3].u_column.u_readback.shadow[36]``
   * - ``core_clk``
     - FF
     - 375.4
     - 32.4
     - ``gen_column[3].u_column.u_readback.shadow[57]``
   * - ``reg_clk``
     - SS
     - 115.6
     - 1.7
     - ``u_csr_port.held_addr[1]``
   * - ``reg_clk``
     - TT
     - 82.3
     - 2.7
     - ``u_csr_port.held_wdata[23]``
   * - ``reg_clk``
     - FF
     - 63.8
     - 5.1
     - ``u_csr_port.held_addr[7]``

Sign-off holds the ``core_clk`` port registers within 41.7 ps (5% of the
period) of their mean. At SS the farthest, ``gen_output[7]``'s
``corrected_valid`` register, is 1.5 ps inside that. The hand-off SDC of each
corner names its own reference register and arrival in its head.

.. list-table:: Budgets of the grade that differ from A0's
   :header-rows: 1

   * - ports
     - functional mode
     - shift mode
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - 416.65 ps, half the period
     - 5 ns
   * - ``core_rst_n``
     - max delay 833.3 ps, no hold check
     - max delay 10 ns, no hold check
   * - partition ports (``iqc_chain``)
     - 416.65 ps each side
     - 5 ns

The sample budgets stay at the specification's 360 ps in and 400 ps out, and
the register port at 5 ns.

.. list-table:: Power on the workload bench and static drop, sign-off of
   each grade
   :header-rows: 1

   * - level
     - 1.12 GHz (A0)
     - 1.2 GHz grade
   * - ``iqc_chain``, each
     - 41.5 mW, 0.44% (limit 0.8%)
     - 44.6 mW, 0.48% (limit 0.8%)
   * - ``iqc_top``, with its eight partitions
     - 339.6 mW, 1.36% (limit 1.7%)
     - 363.9 mW, 1.45% (limit 1.7%)

The bench drives one sample every seven cycles at either clock, which is
171 MS/s at 1.2 GHz, so the grade's workload figures are about 7% above
what the 160 MS/s stream draws, where the decimators leave 7 or 8 cycles
between samples. The top's sign-off counts each partition at 44.6 mW, the
grade partition's own measured figure, and the partition's drop counts each
SRAM active at 3.22 mW (``fakeram7_128x64``) and 5.36 mW
(``fakeram_256x64``), the release's figures scaled to 1.2 GHz. The SLVT cells
that the grade adds raise the partition's leakage from 0.941 to 0.956 mW at
TT, the corner of the power figures.

Read back with its routed netlist and SPEF in plain OpenSTA, every grade SDC
passes at its corner: worst setup +17.4 ps in the partition and +44.7 ps in
the top at SS, worst hold +11.7 ps and +12.3 ps at FF. As in A0, the
partition's read-back is below its sign-off figure (+20.6 ps) because the
SPEF is the layout tool's own extraction.

Not checked
-----------

- The sign-off command checks the top's DRC in sampled windows and drew 282
  of its 1,408 windows in each revision (the B0 metal-only ECO record,
  Open). The other windows were not checked.
- The SRAM figures are estimates. The timing views of ``fakeram7_128x64`` and
  ``fakeram_256x64`` are typical only, so every timing path that touches an
  SRAM is an estimate, and the SRAM power is a fixed figure per macro.
- Sign-off holds ``scan_en`` and ``scan_mode`` constant in each mode and
  never times the 5.357 ns protocol (5.0 ns in the 1.2 GHz grade). Only the
  scan shift bench asserts it.
- The B0 bench cannot time a STATUS read to the edge at which a new peak
  sets bit 25, so a clear that won over a set there would not be seen.

Known weaknesses
----------------

.. list-table::
   :header-rows: 1

   * - id
     - weakness
   * - R1
     - A station 156.25 kHz off cancels the sum of LTF1 and LTF2, and the
       gain window that guards against it leaves two gaps open. Near
       190 kHz \|g\| passes back through the window, and at exactly
       156.25 kHz and SNR 15 dB 33% of packets escape and write a random w.
   * - M1
     - A CW jammer between STF tones is cancelled by the five-period average
       (exactly at 0.2 and 0.4 tone spacings), so the detector never marks
       it, yet it leaks across the LTF transform into H over tens of tones.
       At SJR -10 dB and a random frequency the median rejection is 23 dB
       and the 10th percentile 7.6 dB. Neither revision fixes it.
   * -
     - TONES(c) bit 8 updates one edge after bits [6:0].
   * - P1
     - A0 only. If ``core_rst_n`` is released before ``reg_clk`` has had a
       rising edge with ``reg_rst_n`` low, the core can take the register
       port's power-up request for a request and write CONTROL,
       DET_THRESHOLD, OVERRIDE(c) or OVERRIDE_EN(c) with a random word, and
       before its first reset the port can raise ``csr_ack`` with ``csr_req``
       low. The A0 layout is frozen, so it keeps the fault, and the power-up
       order under Resets avoids it. B0 and the 1.2 GHz grade have the fix.

R1 and M1 are the cases of those IDs in the design review (Second review,
Found by the reference model).
