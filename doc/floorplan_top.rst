Top floorplan
=============

The top ``iqc_top`` places the eight chain partitions as hard macros in two
rows of four, around a spine that runs east and west. Column k holds
``u_chain<k>`` in the south row at R0 and ``u_chain<k+4>`` in the north row at
MX, so that every partition's ports, which sit on the north edge of its own
outline, face the spine. The top's own logic lives in the channels: the south,
north and west strips, the spine and the gaps between the columns. The scripts
are in ``flow/top`` and run from ``make`` through ``flow/top/top.mk``, one
stage and checkpoint each: floorplan, power grid, placement, clock tree,
routing, fill and GDS. Figures below are from run ``top-finish-2``, on the
partition of 149.472 x 93.15 um.

Size
----

Everything is derived from the partition's abstract, which the floorplan
script reads, so the die follows the partition when it changes size.

- The channel limit is 10 um. The strips and the spine take the most whole
  rows under it, 37 x 0.27 = 9.99 um. The west strip and the gaps take the
  most whole steps of 0.432 um, 23 x 0.432 = 9.936 um, where 0.432 um is the
  least common step of the 0.054 um site and the 0.048 um M5 pitch of the
  partition pins. Partition corners on this step keep the rows and the pin
  tracks of both levels in line.
- Nothing enters from the east, so the east column is flush with the die
  edge and there is no east strip.
- The die is 9.936 + 4 x 149.472 + 3 x 9.936 = 637.632 um wide and
  3 x 9.99 + 2 x 93.15 = 216.27 um tall.
- Rows stop 0.54 um (two rows) above and below a partition and 1.08 um
  (twenty sites) beside it. The partition's obstructions reach 0.023 um past
  its outline, and no cell should stand against its pin edge.

.. list-table:: Partitions
   :header-rows: 1

   * - column
     - x (um)
     - south row, y = 9.99 um, R0
     - north row, y = 113.13 um, MX
   * - 0
     - 9.936
     - ``u_chain0``
     - ``u_chain4``
   * - 1
     - 169.344
     - ``u_chain1``
     - ``u_chain5``
   * - 2
     - 328.752
     - ``u_chain2``
     - ``u_chain6``
   * - 3
     - 488.16
     - ``u_chain3``
     - ``u_chain7``

The partition height is a whole number of M6 band pitches with the band in
the middle third of each pitch, so the mirrored north row has its bands at the
same heights as the south row.

Partition abstract
------------------

The partition's abstract closes M1 to M5 over the whole partition and 23 nm
past its outline, and so closes M5 over its own pins, which end on its north
edge. The router could reach a pin only with a via on the pin itself, whose M6
pad fell into the partition's M6 obstruction, and detailed routing stopped with
5,781 violations, most of them at the pins (``runs/top-route-first.rst``).

``flow/top/abstract.py`` therefore writes a copy of the abstract into the top's
build folder, in which M5 stays closed below the pins and between them, and is
open along each pin's own track from the pin's lower end up. The obstruction
beside a pin ends 0.036 um from the pin's centre line and is given a design
rule width of 0.024 um. In the routed partition the metal beside a pin is a
signal wire of that width on the next track, and the supply pairs keep a track
clear of every pin, so the narrower rule is what the partition needs. As one
wide shape the obstruction asked for the wide-metal spacing of 0.072 um and
closed the pin's track again. The top and its sign-off read this copy.

The partition's M2-M5 supply vias on its north and south edges reach 23 nm
past the outline on M5. Against an obstruction of the narrow rule width, the
router ended spine wires 39 nm from that metal, and sign-off's DRC found
M5.S.2 (40 nm between line ends) there (``runs/signoff-top-1.rst``). An
obstruction 40 nm further out (``top-finish-4``) left the same six markers in
the sign-off's DRC. There the wire is a short M5 stub from a via to the M6
track just outside the partition, and the router ends its via enclosure
flush with the obstruction's edge, 39 nm from the partition's metal. The copy
therefore closes M5 100 nm past both edges, except along the pin tracks,
which carry no such via, so that no via to that M6 track lies within reach.

Channels and unit places
------------------------

The port registers and the west logic are held by regions. A region fences
out other cells, so each is a band and leaves the rest of its channel to
repair buffers, clock buffers and glue logic.

.. list-table::
   :header-rows: 1

   * - unit
     - place
   * - input registers of chains k and k + 4
     - south strip under column k, rows 2 to 6 from the die edge
   * - output registers of chains k and k + 4
     - north strip over column k, rows 2 to 6 from the die edge
   * - register file, register port, reset synchronizers
     - west strip within 60 um of the spine, behind 2.16 um of rows kept for
       the buffers of the west pins
   * - columns and sequencer
     - free

Synthesis keeps the hierarchy of the columns, the readback, the port
registers, the sequencer, the vote, the register file and the register port,
so that each unit's logic is found by name with its registers. Without it only
the registers carry their unit's name, and the columns' gates, 4,309 of them in
the spine alone, went where the regions left room, along the partition pins.

The columns are not held to the spine. A band of 24 rows in the middle of the
spine held them at 40 to 80% of its rows, and the router's check found the
spine unroutable (47,100 violations foreseen on 21,316 nets, 7% of the die
over what detailed routing can fill). A band over the whole spine fenced the
clock and repair buffers out of it and missed setup by 568 ps after the tree.
Left free, the placer keeps 82 to 95% of the logic of columns 0 to 2 in the
spine, most of it over the column's own partitions, and puts the rest into a
neighbouring column or the gaps (cells at placement):

.. list-table:: Column logic by place
   :header-rows: 1

   * - unit
     - spine, own column
     - spine, other columns
     - gaps and strips
   * - column 0
     - 1,007
     - 678
     - 87
   * - column 1
     - 1,500
     - 349
     - 386
   * - column 2
     - 1,738
     - 75
     - 407
   * - column 3
     - 692
     - 1,428
     - 927

Column 3 holds the east end of the vote and spills furthest. Every path along
the spine still runs between neighbouring columns, and the placed top meets
setup with 92 ps to spare.

The tree's root buffers stand where the spine meets the middle gap. A soft
blockage over the middle 24 rows of the spine, 20 um long, keeps the placer off
them.

Pins
----

.. list-table::
   :header-rows: 1

   * - interface
     - edge and layer
     - place
   * - ``rx_data``, ``rx_valid`` of chains k and k + 4, then ``scan_in[4k]``
       to ``scan_in[4k+3]``
     - south, M5
     - under column k, 4 um in from its ends, about 2.1 um apart
   * - ``corrected_data``, ``corrected_valid`` of chains k and k + 4, then
       ``scan_out[4k]`` to ``scan_out[4k+3]``
     - north, M5
     - over column k, as the samples in
   * - ``csr_*``, ``reg_clk``, ``reg_rst_n``
     - west, M4
     - south of the spine
   * - ``timing_*``, ``core_rst_n``, ``core_clk``, ``scan_en``,
       ``scan_mode``
     - west, M4
     - across the spine
   * - ``scan_in[16..18]``, ``scan_out[16..18]``
     - west, M4
     - north of the spine

Pins are 0.024 x 0.192 um on the layer's tracks. A column's scan pins come
last in its run, at its east end, next to the partitions' own scan pins. The
M7 straps reach the rails through via stacks whose M5 pads stand on the first
rail inside the die edge, so a pin on the south or north edge keeps 0.356 um
from a strap's centre line and moves to the next free track. On the first
routed top 34 pins stood too close to a pad. The floorplan stops if a port is
left without a place.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. The partition abstract
leaves 9 x 56 = 504 M6 tracks over each partition for the top's east-west
buses, and north-south runs cross the partitions on M7. The spine is the
tight part: global routing leaves one gcell edge a track short and 4.6% of the
die, all of it along the partitions' pin edges in the spine, above what
detailed routing fills with ease (167% at worst, in column 2). Detailed
routing still ends without violations. The wires come to 495 mm. A forecast
of the router's check stops the route stage before global routing when a
placement looks unroutable.

Hold costs more at the top than in the partition. The clock reaches the top's
registers after about 640 ps at SS and 390 ps at FF, and the 5% derates open
10% of that between the early and the late arrival of one register. Every
input whose delay counts from 0 therefore needs about 50 ps of path at FF,
less the input strips' lead (``Clocks`` below). In ``top-finish-8`` the top
has 1,942 hold buffers: 951 on the sample inputs, 351 at the corrected
outputs, 242 between the partitions' peak maps and the column registers and
117 on scan links (``runs/top-clock-strips.rst``). Most of them come from the
repair after the tree, on placement estimates, and from the setup repair on
the global routes, which keeps hold as well.

The last repair runs on extracted wires after the constraints are read again
on them, as sign-off reads them, and aims at 15 ps of setup slack
(``runs/top-route-first.rst``). Repair may take a port buffer out like any
other, and sign-off wants one at every port that switches, so the route stage
ends by giving each input that meets logic directly a buffer beside its pin
and routing its nets again (four in ``top-finish-8``).

Fill and GDS
------------

The fill stage fills every gap in every row with the filler of its
neighbours' threshold flavour and writes the final database, DEF, netlist and
SPEF. ``flow/gds.py`` streams the DEF with the platform's KLayout layer
map, the kit's cell layouts as instances, and each partition as an instance of
its own cell, copied shape for shape from the partition's GDS. A cell inside
the partition that the top also uses is shared where both draw the same
shapes. The file carries no time stamp, so the same layout always streams to
the same file, which the sign-off of the level above compares by checksum.
``make top-picture`` draws ``doc/images/top_routed.png`` from the final DEF,
with the partitions as outlines. The picture is that of ``top-finish-6``: the
spine's east-west buses run through the M6 bands over the middle partitions,
and the column buses climb the channels between them.

.. image:: images/top_routed.png

Power grid and bumps
--------------------

Supply comes from bumps on the die. VDD and VSS bumps each stand on a 40 um
square lattice, the VSS lattice moved by 20 um in both directions, and the
array is centred on the die: 32 x 11 positions of a 20 um lattice, of which
96 are VDD and 80 are VSS. Each bump has a 16 um pad.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - joins
   * - M1, M2
     - rails on every row of the channels, 0.018 um
     - M7 by stacked vias
   * - M7
     - straps 0.544 um wide, VSS at 1.35 + 5.4k um and VDD 2.7 um east of it
     - the partitions' M6 supply straps, and M8
   * - M8
     - straps 1.6 um wide, VDD at 2.5 + 10k um and VSS at 7.5 + 10k um, die edge
       to die edge
     - M9
   * - M9
     - straps 1.6 um wide in groups of four, 5 um apart, under each bump
       column of their net, die edge to die edge
     - the bumps

Each 16 um pad covers the four M9 straps of its own net and none of the other.
Every via array with V6 cuts (the M6 to M7 connections at the partitions and
the stacks from the rails) takes a cut pitch of 0.078 um, and M8 to M9 one of
0.114 um, because the default arrays break the cut spacing rules.

``flow/top/bumps.tcl`` finds the M9 straps under each pad in the grid and
writes the sign-off source points, on the centre line of each strap, 5 um
apart within the pad: 1,152 for VDD and 960 for VSS. ``make top-bumps``
writes the list as ``[power]`` ``sources`` and keeps a copy in
``flow/top/bumps.toml``, which the top's sign-off configuration includes.

The top's share of static drop is 1.7% of the supply, 11.9 mV at 0.7 V on each
rail. Each partition draws the 41.6 mW that its own sign-off measured on the
top's workload, and sign-off feeds it over the partition's M6 supply straps.
The drop then lies mostly along those straps, between the top's M7 straps that
cross them, which is why M7 has a strap of each net every 5.4 um
(``runs/top-grid-drop.rst``). Sign-off's analysis of the finished top:

.. list-table::
   :header-rows: 1

   * - net
     - worst drop (mV)
     - share of the supply
   * - VDD
     - 9.4
     - 1.35%
   * - VSS
     - 9.5
     - 1.35%

``make top-drop`` runs the layout tool's drop analysis on the grid, with every
partition at 60 mW. It read 1.05% for the grid with straps every 10.8 um,
where sign-off read 2.24%, so we hold the grid to sign-off's figure.

Clocks
------

``core_clk`` enters at the west edge across the spine. The tree builder runs
its trunk along the spine to the middle of the die, where it splits east and
west, and balances the eight partition clock pins against the top's
registers. It takes each partition's insertion delay from the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of its timing view,
206 and 256 ps at the slow corner for a sharp clock edge, so the partition pins
are clocked about that much ahead of the top's registers.

.. list-table:: Clock trees at the slow corner in ``top-finish-8``, by the tree builder
   :header-rows: 1

   * - clock
     - buffers
     - latency (ps)
     - registers apart, derates included (ps)
     - slew at a register (ps)
   * - ``core_clk``
     - 414, and 8 in front of the output strips' gates
     - 353 at the partition pins, up to 629 at the top's registers
     - 134
     - 50
   * - ``reg_clk``
     - 18
     - 144 to 146
     - 31
     - 26

The trees are bounded to 30 ps of skew by the tree builder and 50 ps of slew
at the register pins. Clock wires are estimated on M5. Hold is repaired at the
fast corner with a 10 ps margin, with each corner's own partition view loaded.

The sample inputs count from one register's arrival near the mean, and no part
of the clock path that it shares with an input strip is credited to an input
delay, so the 5% derates of the whole latency open about 36 ps at FF between
the reference's early and the input register's late arrival. Each input bit
then needed four to five hold buffers although the input strips arrive with
the other registers. After the tree, each input strip's clock gate therefore
takes its clock at the input of its leaf buffer where that buffer's delay is
at most 32 ps at SS, and each output strip's clock gate gets a copy of its
leaf buffer in front, so that the input registers lead and the output
registers lag by about as much and the port registers stay on their mean
(``flow/top/strips.tcl``). Sign-off holds the port registers within 5% of the
period of that mean.

Timing modes in the flow
------------------------

The constraints know three modes. Sign-off times the functional mode, with
``scan_en`` and ``scan_mode`` held at 0, and shift mode, with both held at 1.
The layout flow reads the flow mode, in which both pins are free, so that the
scan links keep their timing arcs and get hold repair at the functional
clock. In the flow mode the two pins get the shift mode's budget through a
multicycle of six core periods, and no timing to the ``reg_clk`` flops of
chain 18. The interface's test protocol keeps every clock edge that far
behind a change of either pin, and the bench of the scan shift check asserts
it (``doc/checks.rst``). Given half a core period instead, ``scan_en`` to 3,744 scan enable
pins across the die and ``scan_mode`` through the reset bypass decided what
repair worked on. Each stage from placement on is timed again in the
functional and the shift mode, a session each.

Scan and spares
---------------

- Every plain flop of the top becomes the scan flop of the same drive after
  the floorplan (3,514). The ten reset synchronizer flops, two at the west end
  and two in each column, keep their asynchronously cleared flops and stay off
  the chains.
- After the first global placement the flops are traced to their clock port
  through buffers and clock gates. Every chain starts and ends at the west
  edge. Chain 16 runs east through the south strip and back west through the
  lower part of the spine, chain 17 east through the upper part of the spine
  and back west through the north strip, and the spine is split where the two
  come out at 1,804 flops each. Chain 18 holds the 78 ``reg_clk`` flops. No
  chain ends on a synchronizer's first stage, and a buffer at the pin drives
  each ``scan_out``. The columns' partition chains are joined in the RTL.
- ``scan_en`` is buffered by placement repair into a tree of 317 buffers and
  inverters over 30 levels, with at most 35 loads on a net, for 3,744 scan
  enable pins: 3,686 scan flops, 50 clock gates and the eight partitions.
- Spare groups are those of the partition (one each of NAND2, NOR2, INV, AND2,
  OR2, OR4, NOR4, AOI22, OAI22, XOR2, AO22 and SDFH, with a tie cell, 5.9 um
  wide). The top's rows are cut around the partitions, so each run of rows
  with one extent is a channel: the three strips, the spine and the ten pieces
  of the gaps and the west strip between them. The reach sets the count. A
  group's far cell lies 3 um from its middle and legalization may move it
  about 1 um, which leaves a radius r of 16 um for the middles, and along a
  channel of width w the groups stand 2 sqrt(r^2 - (w/2)^2) apart, 32 um in a
  10 um channel. That gives 95 groups in 11 channels, 5.5% of the final cell
  area (the share is at least 2%), with every row position within 16.4 um of a
  group's middle. A group in a unit's region joins the unit's region. The
  spare cells are fixed once legalized, and the spare flops take ``core_clk``
  and sit on chains 16 and 17.
- After the clock tree each chain is stitched again, with the flops of one
  leaf net next to each other, leaves in the order in which the chain first
  reached them. A link between two flops whose clock paths part near the root
  carries the early and late derates of most of the latency, and asked for
  hold buffers however short it was; stitched by place alone, 143 links of the
  columns parted eight to ten clock cells above the capturing flop.
