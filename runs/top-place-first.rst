First placements of the top
===========================

These runs took the top through floorplan, power grid and global placement
with timing repair, at SS with ideal clocks and estimated wires. The
partitions were hard macros from an abstract and a slow timing view written
from the partition's first placement (139.104 x 86.4 um), and the top netlist
came from a synthesis with ``iqc_chain`` as a library cell. Every run used 4
threads and took one to two minutes from the netlist.

Regions over whole channels (top-place-1)
-----------------------------------------

The first floorplan gave each top unit a region over its whole channel: the
south strip for the input registers, the north strip for the output
registers, the spine for the column registers, the sequencer and the vote, and
the west strip for the register file. The placer treats a region as a fence
for everything else, so the logic outside the units was left the gaps between
the partitions, 3,392.9 um2 of free area. Timing-driven placement then
inflated the cells there by 1,831.7 um2 (+329%), and detailed placement
failed.

The input and output regions of the two chains of a column were also the same
box, and legalization failed on 315 of their cells. We gave each column one
input and one output region, and cut every region down to a band: four rows
two rows in from the pins for the port registers, the middle eight rows of the
spine for the column registers and the sequencer, the spine centre with the
middle gap for the vote, and the part of the west strip beside the spine for
the register file.

Clock root (top-place-2)
------------------------

A blockage of 50% density over the spine centre, meant to keep room for the
clock tree's root buffers, held 26 taps, which ``check_placement`` refused
(DPL-9532). A soft blockage over the middle eight rows, 20 um long, does the
same job without that fault.

Which cells the regions hold (top-place-3 to top-place-6)
---------------------------------------------------------

We tried three ways of tying logic to the regions. Slack is given in the
functional mode, with the test pins held at 0; the flow's own mode leaves them
free and is worse (``runs.csv``).

.. list-table::
   :header-rows: 1

   * - run
     - netlist and regions
     - WNS (ps)
     - TNS (ps)
     - gcells over capacity
   * - top-place-3
     - hierarchy kept for the sequencer, vote, register file and register
       port; whole units in regions, the west strip closed
     - -553.0
     - -33,940
     -
   * - top-place-4
     - flat netlist; registers and clock gates in regions
     - -811.7
     - -154,132
     -
   * - top-place-5
     - hierarchy kept; whole units in regions, the register file in a band
       of the west strip
     - -576.2
     - -26,489
     - 29%
   * - top-place-6
     - as top-place-5, but the register file's logic free
     - -524.1
     - -38,027
     - 17%

With registers alone in regions, the register file's read multiplexer moved
toward the vote, and its select had to cross the die and come back in the
same cycle (-811.7 ps at ``core_rdata``). Keeping the units' logic with their
registers gave the least total slack. Freeing the register file's logic in
top-place-6 let the placer select the peak maps near the vote, which took
global-route overflow from 29% to 17% of the gcells, but the read path lost
100 ps. We keep top-place-5's regions, because both failures come from the
register file's one-cycle read across the die, which the RTL has to change
(``top-place-timing.rst``).

Spare groups (top-place-7)
--------------------------

The first spare script measured the reach to a group's left end, and let
repair move the spare flops. The project's spare check then failed::

  spares: FAIL, the row position at (596.2, 9.3) um has a spare cell kind 26.2 um away

``spare_28_SDFHx1`` had been pulled 26 um along its scan links. The sites now
keep a group's whole width inside the reach, a group that lands in a region
joins that region's group, and every spare cell is fixed after the first
legalization. The check then passed, with every row position within 13.7 um
of each kind of spare cell.

Checks
------

On top-place-7:

- ``checks/channels.py`` passes: strips, spine and gaps 9.94 to 9.99 um.
- ``checks/spares.py`` passes: 156 groups, 5.97% of the cell area, every row
  position within 13.7 um of each kind, all spare flops clocked and on the
  chains.
- ``checks/slvt_share.py`` passes: 23.1% SLVT.
- ``checks/scan_shift.py`` shifts 128 bits through all 19 chains, the sixteen
  partition chains of 3,380 flops through the column pairs and the top's
  chains of 1,419, 1,418 and 78 flops, on the partition's placed netlist.
- ``flow/top/bumps.tcl`` stopped with an error on the first grid, whose M9
  straps ended 6.7 um short of the die edge and so missed the pads of the
  bottom bump row. The straps now run to the die edge.

Not checked
-----------

Hold, clock skew, routing and drop wait for the later stages. The partition
views come from a placed partition with ideal clocks, so they carry no
insertion delay.
