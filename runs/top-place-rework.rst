Top placement after the column rework
=====================================

The first placements of the top (``top-place-9``) missed by about 500 ps in
the functional mode on paths that crossed the die in one cycle, and global
routing crowded the vote in the middle of the spine. We moved the top's logic
into the columns, so that each column holds what concerns its own two chains
and everything that crosses the die goes through one register a column (the
section note "Top level" gives the design). These runs took the new RTL
through synthesis, floorplan, power grid and placement with the top flow, at
SS with ideal clocks and estimated wires, on three threads.

All slack below is in the functional mode, with ``scan_en`` and ``scan_mode``
held at 0 by case analysis. The flow's own mode leaves them free, and its
slack says little here. In two of our runs placement left the scan enable on a
single buffer for 3,560 pins (-22.9 and -43.0 ns in ``top-place-15`` and
``18``), and with a buffer tree it still reads -1.39 ns (``top-place-21``). We
therefore also placed each netlist with a copy of the constraints that holds
the test pins at 0. That copy stays in the build folder.

What changed
------------

- The vote is a sum that runs east along the spine (2, 3, 3 and 4 bits a
  tone), and the mask comes back west through a register in each column. The
  768 peak-map bits no longer meet at the centre.
- Each column holds its chains' OVERRIDE registers and copies of
  DET_THRESHOLD and of the vote threshold, written from a register bus that
  runs east through the columns.
- Each column reads its own chains' status and peak maps, with its own
  shadow, and its read register joins a read path that runs west to the
  register file.
- The core reset reaches the columns through one spine register each, padded
  so that every unit still leaves reset at edge 8. Only the output registers
  take a reset that asserts at once, from a synchronizer in their column.
- ``csr_ack`` now rises four ``reg_clk`` edges after the request is taken
  instead of three, because the acknowledge waits for the mask to come back
  to column 0.

Results
-------

.. list-table:: Functional mode, partition of 159.408 x 97.2 um
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - failing ends
     - worst end apart from the scan ports (ps)
     - global route
   * - ``top-place-9``, first top
     - -507.1
     - -64,563
     - 527
     - -415.9 (vote mask)
     - 30% of the die over, up to 674%
   * - ``top-place-21``, flow placement
     - -1,017.9
     - -14,817
     - 33
     - -27.7 (command to column 3)
     - 2.1% of the die over, up to 146%
   * - ``top-place-22``, placed with the test pins at 0
     - -431.5
     - -10,204
     - 99
     - -78.9 (output register reset)
     - 6.8% of the die over, up to 175%
   * - ``top-place-23``, as 22 with the scan ports untimed
     - -163.6
     - -164
     - 1
     - -163.6 (an input valid register)
     - 2.1% of the die over, up to 149%

"Over" is the share of the die where global routing asks for more than
detailed routing can fill. Global routing itself ended without overflow in
every run.

The cell count of the placed top fell from 29,519 to 18,037 and the
synthesized top has 10,754 cells, 3,526 of them registers.

Iterations
----------

.. list-table::
   :header-rows: 1

   * - runs
     - RTL
     - worst end apart from the scan ports (ps), flow placement / test pins
       at 0 / scan ports untimed
   * - ``top-place-10``, ``11``
     - first column version
     - -104.2 / -182.7 /
   * - ``top-place-12`` to ``14``
     - read selects decoded as a request enters a column, ``rx_valid[0]``
       selected last in the sequencer, registered column reset
     - -7.3 / -187.5 / +60.1
   * - ``top-place-15`` to ``17``
     - output registers with a local reset register, mask copies without reset
     - -464.7 / +66.5 / +72.1
   * - ``top-place-18`` to ``20``
     - ``corrected_data`` cleared from the first edge of a reset again
     - -487.6 / -232.9 / +62.1
   * - ``top-place-21`` to ``23``
     - write strobes decoded as a request enters a column
     - -27.7 / -78.9 / -163.6

``top-place-17`` cleared ``corrected_data`` six edges into a reset, which the
top testbench rejects for a reset of five cycles, because the port then
changes after the reset has ended. ``top-place-18`` went back to clearing it
at once.

What still fails
----------------

The scan ports fail in every run. They sit on the west edge, and chains 0 to
15 run to partitions up to 650 um away, with half a period to spare in the
functional mode. The worst path of ``top-place-22``::

  285.8  285.8 v u_chain7/scan_out[0] (iqc_chain)
  ...
  837.8 v max_cap28038/Y (BUFx12f_ASAP7_75t_SL)
  13.2  851.0 v scan_out[12] (out)
 -446.5  419.5   output external delay
        -431.5   slack (VIOLATED)

No change to the RTL shortens these wires. Either the scan pins of column c go
to the edge over column c, or the scan ports get no budget in the functional
mode. Both are for the floorplan and the constraints.

The scan ports also decide what happens to the rest. Repair works on the worst
end first and stops when that end does not improve, so with the scan ports
failing it leaves other long wires as the first buffering made them. Which
paths that hits changes from run to run: the command broadcast to column 3
(-96.8 ps in ``top-place-19``), a column's write decode (-232.9 ps, now
registered), the output register reset (-78.9 ps). With the scan ports untimed
the same netlists closed with +60.1, +72.1 and +62.1 ps. The one end that
stayed in ``top-place-23`` is the valid register of chain 7's input, which our
changes did not touch. Repair brought it to +13.7 ps and then took that
back.

Floorplan
---------

The column bands of the floorplan are eight rows high and end 40 um short of
the centre, where the vote's region now holds nothing but still fences 80 um
of the spine and both middle gaps. The columns fill their bands to 83 to 96%.
With the partition's current views (149.472 x 93.15 um) column 1's band is
too small, and placement stops in ``top-place-24`` with the region
``column1`` filled to 100.3%.

To see the RTL on that partition, we placed it on a copy of the floorplan with
column bands of 24 rows and the vote's region shrunk to 1 um
(``top-place-25`` to ``27``, die 637.632 x 216.27 um):

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst end apart from the scan ports (ps)
     - global route
   * - ``top-place-25``, flow placement
     - -313.3
     - -5,677
     - -169.3 (count from column 1 to 2)
     - 11.6% of the die over, up to 217%
   * - ``top-place-26``, test pins at 0
     - -310.9
     - -4,933
     - -161.8 (count from column 1 to 2)
     - 9.5% of the die over, up to 194%
   * - ``top-place-27``, scan ports untimed
     - +123.8
     - 0
     - +123.8
     - 9.5% of the die over, up to 194%

The floorplan needs taller column bands, and the vote's region should go. The
crowded gcells now lie at the partitions' pin edges, mostly by the peak-map
pins, rather than at the centre of the spine.

Checks
------

- The unit bench passes, 911 checks, and fails on each of the 30 changed
  copies of the RTL listed in the section note.
- The top testbench passes all seven runs (workload, resets, registers,
  override, jammer, marks, deepfade) with the partitions' RTL.
- The four-state reset check passes: 64 registers read and every control
  output known at 6,039 edges after reset.

Not checked
-----------

Hold after the clock tree, routing, the scan shift check, the spare and
channel checks, equivalence and sign-off were not run on these placements.
With the column synchronizers ``core_rst_n`` reaches five synchronizers
across the die, and its wire from the west pin must meet one core period. It
missed by 7.3 and 11.7 ps at column 3 in ``top-place-12`` and ``13`` and met in
the later runs, with little margin.
