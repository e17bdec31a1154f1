Top placement on the current partition
======================================

These runs took the reworked RTL through floorplan, power grid, placement and
clock tree on the partition of 149.472 x 93.15 um, with the vote's region gone
and the column scan ports over their columns. Die 637.632 x 216.27 um. Slack is
at SS in the flow's mode, in which the functional mode's figures are the same
apart from the test pins.

Scan ports over their columns (top-place-28)
--------------------------------------------

With ``scan_in[4c..4c+3]`` under column c and ``scan_out[4c..4c+3]`` over it,
the column chains meet with 80 ps to spare. The one miss left was the top's
own chain 17, which the old order ran from the middle of the die to the east
end, 600 um from its ``scan_out`` on the west edge::

  scan_out[17] (output)                 419.45  674.34 -254.89 (VIOLATED)

Each of the top's core chains now runs east and comes back: chain 16 through
the south strip and the lower part of the spine, chain 17 through the upper
part of the spine and the north strip. The run then met with +79.0 ps, and
only ends of the column chains are near the top of the list.

Timing views by corner (top-cts-1)
----------------------------------

The first clock tree missed by 93.4 ps at the fast corner, on the partitions'
``scan_out`` pins. The top's library reader read the partition's slow view
into every corner, so the fast corner saw a clock-to-output of 448 ps. The top
now reads each corner's own view, and the same tree met with +20.7 ps and
+10.0 ps of hold.

Column bands (top-place-29 to 31)
---------------------------------

The band of 24 rows in the middle of the spine was enough for the column
registers, but the routability check before global routing failed. A first
detailed routing of a copy left 45,494 violations among 21,398 nets, 5.3 a
net where they lie.

Synthesis had flattened the columns, so only their registers carried their
names into the regions, and 4,309 of their gates were packed at 80 to 100%
into the four rows along each partition's pin edge, the only spine rows that
the band left. We kept the hierarchy of the columns, the readback and the port
registers in synthesis, which costs 8% more cells (11,632 against 10,744), and
tried the band again, over the whole spine, and not at all:

.. list-table::
   :header-rows: 1

   * - run
     - column regions
     - placed WNS (ps)
     - WNS after the tree (ps)
     - routability check
   * - ``top-place-28``
     - band of 24 rows, registers only
     - +79.0
     - +20.7
     - fails, 45,494 violations foreseen, 8% of the die over
   * - ``top-place-29``
     - band of 24 rows, whole columns
     - +78.6
     - +4.7
     - fails, 47,100 violations foreseen, 7% of the die over
   * - ``top-place-30``
     - all 33 rows of the spine
     - -314.1
     - -568.0
     - passes, 2% over, up to 131%
   * - ``top-place-31``
     - none
     - +74.2
     - +35.5
     - passes, 2% over, up to 119%

With the whole columns in the band, the band itself was 40 to 80% full and
carried the buses along the spine on top of that. Over the whole spine the
band fenced the clock and repair buffers out of it. We dropped the column
regions and kept those of the port registers and the west end. The placer
then keeps three quarters of the logic of columns 0 to 2 in the spine, and
the east end of the vote spills into the gaps next to column 3.

Not checked
-----------

These runs stopped at the routability check. Routing is in
``top-route-first.rst``.
