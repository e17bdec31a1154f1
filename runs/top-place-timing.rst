Top placement on the partition's own size
=========================================

The partition's first floorplan came out at 159.408 x 97.2 um, and with its
views the top grew to 677.376 x 224.37 um (``top-place-8``). This run and
``top-place-9`` are the state of the top at the end of placement. They show that the top closes
neither in the flow's mode nor in the functional mode, and that the misses are
paths that cross the die in one cycle, which placement cannot shorten.

Results
-------

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - flow (test pins free)
     - -785.5
     - -723,023
     - 3,257
   * - functional (test pins at 0)
     - -785.5
     - -58,234
     - 389
   * - functional, after a trial global route
     - -938.7
     - -260,878
     -

Hold is met (14.7 ps) with ideal clocks. The cells went from 8,293 after
synthesis to 29,143 after repair, most of them buffers on the scan enable and
on the long paths below, against a plan of 14,700.

Failing paths
-------------

In the functional mode the misses fall into these classes (worst slack and
endpoint count):

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - ends
     - what crosses
   * - scan ports
     - -785.5
     - 29
     - ``scan_in`` and ``scan_out`` at the west edge to and from the
       partitions, up to 650 um, in half a core period
   * - vote mask
     - -386.5
     - 126
     - ``vote_threshold`` from the register file at the west edge to the
       vote's 96 comparators in the middle, about 340 um
   * - register file read
     - -386.5
     - 61
     - a chain's ``status_*`` or the vote's peak maps to the read multiplexer
       and ``core_rdata`` at the west edge, up to 600 um
   * - partition inputs
     - -203.9
     - 110
     - ``scan_in`` of the far partitions, and the register file's
       configuration to the far column
   * - column and output registers
     - -143.5
     - 48
     - the core reset from the synchronizer at the west edge to the column
       and output registers at the east end

The worst register file path, with about 600 um between its ends::

  0.0    0.0 ^ u_chain7/core_clk (iqc_chain)
  149.0  149.0 v u_chain7/status_tones[0] (iqc_chain)
  ...    869.7 v rebuffer2532/Y (BUFx6f_ASAP7_75t_SL)
  93.3   963.0 v u_regfile._2341_/Y (AO32x1_ASAP7_75t_R)
  ...   1222.6 v u_regfile.core_rdata[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        -386.5   slack (VIOLATED)

Repair strings buffers along such wires at about 1.2 ps a micron on the
average estimate, against about 0.7 ps that the partition's budget assumes for
wires on M6 and M7, and a trial global route made it worse. Either way 600 um
with a clock-to-output and a multiplexer does not fit in 866 ps.

The flow's mode adds the scan enable (2,216 ends, -645 ps) and the reset
bypass: with ``scan_en`` and ``scan_mode`` free and given half a period,
``scan_mode`` reaches every synchronous reset through the reset synchronizer's
bypass, and ``scan_en`` reaches 2,900 scan enables across the die.

Global routing
--------------

A trial global route of this placement left 30% of the gcells over capacity,
up to 524% near the vote (298.7, 104.9).

The M6 bands are used: of the M6 route guides, 350,000 um run over the
partitions and 147,000 um in the channels. The load is the 768 bits of the
vote's peak-map copies that travel to the register file at the west edge, on
top of the peak maps, the mask and the configuration and status buses.

What the top needs
------------------

These are changes to the RTL and constraints, not to the layout:

- The vote takes its threshold through a register of its own.
- The register file reads in two cycles, with a multicycle path from the
  address, or the peak map of the addressed chain is selected in the vote,
  so that 96 bits rather than 768 cross to the west edge.
- The chains' status and the register file's configuration pass through the
  column registers, which the acknowledge delay already allows for.
- The top's synchronous reset is sent on through a register at each column,
  as the chains' reset is.
- In the flow's mode ``scan_mode`` is held at 0, and ``scan_en`` and the scan
  ports are given the shift clock's budget, since neither switches at the
  functional clock.

Vote on the middle gap (top-place-9)
------------------------------------

The die has a west strip and no east strip, so its centre lies on the west
edge of the middle gap. ``top-place-8`` centred the vote's spine region and
the clock root there. ``top-place-9`` centres both on the middle gap, which
is the axis of the four columns and so of the clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - flow WNS (ps)
     - flow TNS (ps)
     - functional WNS (ps)
     - functional TNS (ps)
     - functional failing ends
   * - top-place-8
     - -785.5
     - -723,023
     - -785.5
     - -58,234
     - 389
   * - top-place-9
     - -579.3
     - -622,045
     - -507.1
     - -64,563
     - 527

The same classes fail, each by about as much (vote mask -415.9 ps, register
file read -413.4 ps, scan ports -507.1 ps), and global routing still leaves
30% of the gcells over capacity, up to 674% at the vote. The change is within
the spread between placements, and we keep it for the tree's symmetry.

Checks
------

On top-place-9:

- The placement, supply, clocking and constraint checks of the layout tool
  pass: no illegal cell, no unconnected supply pin, no unclocked register and
  no unconstrained endpoint.
- ``checks/channels.py``, ``checks/spares.py`` (177 groups, 7.67% of the cell
  area, every row position within 13.6 um), ``checks/slvt_share.py`` (25.9%)
  and ``checks/scan_shift.py`` (chains of 1,429, 1,429 and 78 flops at the
  top) pass.
- ``make top-drop`` estimates 8.7 mV (1.24%) on VDD and 8.0 mV (1.14%) on
  VSS, with every partition at 60 mW, against 1.7%.

Not checked
-----------

The clock tree, hold after the tree, routing and the sign-off drop wait for
the later stages. ``signoff run --early`` on this DEF passed lock, taps,
exceptions and constrained, and failed sdc, because the limits give no budget
for the scan ports in the functional mode and for the other ports in shift
mode.
