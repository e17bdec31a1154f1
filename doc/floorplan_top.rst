Top floorplan
=============

The top ``iqc_top`` places the eight chain partitions as hard macros in two
rows of four, around a spine that runs east and west. Column k holds
``u_chain<k>`` in the south row at R0 and ``u_chain<k+4>`` in the north row at
MX, so that every partition's ports, which sit on the north edge of its own
outline, face the spine. The top's own logic (input and output registers,
column registers, sequencer, vote, register file and register port) lives in
the channels: the south, north and west strips, the spine and the gaps
between the columns. The scripts are in ``flow/top`` and run from ``make``
through ``flow/top/top.mk``, one stage and checkpoint each: floorplan, power
grid, placement. Figures below are from run ``top-place-9`` and rest on
abstract views of the placed partition, so they are estimates.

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
- With the partition at 159.408 x 97.2 um the die is
  9.936 + 4 x 159.408 + 3 x 9.936 = 677.376 um wide and
  3 x 9.99 + 2 x 97.2 = 224.37 um tall. The architecture's 600 x 205 um came
  from the estimated 139 x 87 um partition.
- Rows stop 0.54 um (two rows) above and below a partition and 1.08 um
  (twenty sites) beside it. The partition's obstructions reach 0.023 um past
  its outline, and no cell should stand against its pin edge.

.. list-table:: Partitions
   :header-rows: 1

   * - column
     - x (um)
     - south row, y = 9.99 um, R0
     - north row, y = 117.18 um, MX
   * - 0
     - 9.936
     - ``u_chain0``
     - ``u_chain4``
   * - 1
     - 179.28
     - ``u_chain1``
     - ``u_chain5``
   * - 2
     - 348.624
     - ``u_chain2``
     - ``u_chain6``
   * - 3
     - 517.968
     - ``u_chain3``
     - ``u_chain7``

The partition height is a whole number of M6 band pitches with the band in
the middle third of each pitch, so the mirrored north row has its bands at the
same heights as the south row.

Channels and unit places
------------------------

The channels cover about 28,000 um2. The top's logic was 1,400 um2 after
synthesis and 3,670 um2 after scan, spares and repair (13% of the channels),
so the channels are sized by routing and by the 10 um limit, not by cell area.

Each unit is held by a region to a part of a channel. A region fences out
other cells, so the regions are bands and leave the rest of each channel to
repair buffers, clock buffers and glue logic. Synthesis keeps the hierarchy
of the sequencer, vote, register file and register port, so that their logic
is found by name with their registers.

.. list-table::
   :header-rows: 1

   * - unit
     - place
   * - input registers of chains k and k + 4
     - south strip under column k, rows 2 to 6 from the die edge
   * - output registers of chains k and k + 4
     - north strip over column k, rows 2 to 6 from the die edge
   * - column registers (commands, mask, chain reset)
     - spine along column k, its middle eight rows
   * - sequencer
     - west end of the spine, middle eight rows, 40 um long
   * - vote
     - spine within 40 um of the middle gap's centre, and the middle gap
       between columns 1 and 2 in both rows
   * - register file, register port, reset synchronizers
     - west strip within 60 um of the spine, behind 2.16 um of rows kept for
       the buffers of the west pins

Pins
----

.. list-table::
   :header-rows: 1

   * - interface
     - edge and layer
     - place
   * - ``rx_data``, ``rx_valid`` of chains k and k + 4
     - south, M5
     - over column k, 4 um in from its ends, about 2.3 um apart
   * - ``corrected_data``, ``corrected_valid`` of chains k and k + 4
     - north, M5
     - over column k, as the samples in
   * - ``csr_*``, ``reg_clk``, ``reg_rst_n``
     - west, M4
     - south of the spine
   * - ``timing_*``, ``core_rst_n``, ``core_clk``, ``scan_en``,
       ``scan_mode``
     - west, M4
     - across the spine
   * - ``scan_in``, ``scan_out``
     - west, M4
     - north of the spine

Pins are 0.024 x 0.192 um on the layer's tracks. The floorplan stops if a port
is left without a place.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. The partition abstract
closes M1 to M5 over the whole partition and M6 everywhere but in its nine
bands, which leaves 9 x 56 = 504 M6 tracks over each partition for the top's
east-west buses. North-south runs cross the partitions on M7.

The heaviest east-west cut is just west of the vote. It carries about 1,700
nets:

- peak maps of chains 0, 1, 4 and 5 to the vote, 388;
- the mask to the column registers of columns 0 and 1, 192;
- the vote's copies of all eight peak maps to the register file, 768;
- configuration to and status from the chains of columns 2 and 3, about 330.

Against this stand about 580 horizontal tracks in the spine (M2 between the
rails, M4 and M6), the same in each strip, and 1,008 band tracks over the two
partition rows. A trial global route after placement still left 30% of the
gcells over capacity, most of it where the buses meet at the vote, so the
readback of the peak maps has to narrow before routing (``runs/top-place-timing.rst``).

Power grid and bumps
--------------------

Supply comes from bumps on the die. VDD and VSS bumps each stand on a 40 um
square lattice, the VSS lattice moved by 20 um in both directions, and the
array is centred on the die: 34 x 11 positions of a 20 um lattice, of which
102 are VDD and 85 are VSS. Each bump has a 16 um pad.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - joins
   * - M1, M2
     - rails on every row of the channels, 0.018 um
     - M7 by stacked vias
   * - M7
     - straps 0.544 um wide, VDD at 2.7 + 10.8k um and VSS 5.4 um east of it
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
0.114 um, because the default arrays break the cut spacing rules. Each
partition is joined by 9 x 15 via arrays a net.

``flow/top/bumps.tcl`` finds the M9 straps under each pad in the grid and
writes the sign-off source points, on the centre line of each strap, 5 um
apart within the pad: 1,224 for VDD and 1,020 for VSS. ``make top-bumps``
writes the list as ``[power]`` ``sources`` and keeps a copy in
``flow/top/bumps.toml``, which the top's sign-off configuration can include.

The top's share of static drop is 1.7% of the supply, 11.9 mV at 0.7 V on each
rail. We count every SRAM active (3 mW for a 128x64, 5 mW for the 256x64, so
23 mW a partition) and 37 mW of partition logic, 60 mW a partition and 480 mW
in all, about 690 mA, or 6.7 mA for each VDD bump and 8.1 mA for each VSS
bump. ``make top-drop`` runs the router's drop analysis on the grid with
these powers, each partition's drawn at one point of its pins, with M8 and
M9 at 8.4e-3 and 8.9e-3 kohm/um:

.. list-table::
   :header-rows: 1

   * - net
     - worst drop (mV)
     - share of the supply
   * - VDD
     - 8.7
     - 1.24%
   * - VSS
     - 8.0
     - 1.14%

This leaves the partitions room for about 80 mW each before the top's share
is used up. The sign-off analysis replaces the estimate once the partition's
own power is known.

Clocks
------

``core_clk`` enters at the west edge across the spine. Its trunk runs along
the spine to the centre of the middle gap, 340 um, where the root buffers
stand in a 20 um stretch of the spine's middle rows that a soft blockage keeps
free of other cells. The columns stand 169.344 um apart, symmetric about the
middle gap, so a balanced tree reaches the eight partition clock pins, in the
middle of each partition's spine edge, with two arms of 169 um and four of
85 um, and the top's registers from the same root. The tree allows for each
partition's insertion delay from its timing view.

``reg_clk`` clocks only the register port's 78 flops in the west strip and
gets a tree of its own there.

The trees are built in the next stage. With the channels at 13% cell area
there is room for them everywhere but in the vote's part of the middle gap.

Scan and spares
---------------

- Every plain flop of the top becomes the scan flop of the same drive after
  the floorplan (2,759). The two reset synchronizers keep their asynchronously
  cleared flops and stay off the chains.
- After the first global placement the flops are traced to their clock port
  through buffers and clock gates. The ``core_clk`` flops form chains 16 and 17
  of equal length, and the ``reg_clk`` flops chain 18. Each clock's flops run
  in 20 um bands across the die, south to north and back. No chain ends on a
  synchronizer's first stage, and a buffer at the pin drives each
  ``scan_out``. The columns' partition chains are joined in the RTL.
- Spare groups are those of the partition (one each of NAND2, NOR2, INV, AND2,
  OR2, OR4, NOR4, AOI22, OAI22, XOR2, AO22 and SDFH, with a tie cell). The top's
  rows are long narrow channels, so each new group goes to the row position
  farthest from the groups so far, until every row position is within 20 um
  of each kind of spare cell. That takes 177 groups, 7.7% of the cell area, well
  over the 2% share. A group in a unit's region joins the unit's region. The
  spare cells are fixed once legalized, and the spare flops take
  ``core_clk`` and sit on chains 16 and 17.
