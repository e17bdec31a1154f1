First sign-off of the top
=========================

The first whole sign-off run of ``iqc_top`` took ``top-finish-1``, the routed
top with the eight partitions of ``finish-5`` as instances::

  signoff run signoff/iqc_top.toml --record -j 4 --out build/signoff/iqc_top

The run had not finished when the first part of this record was written.
After about 16 minutes these checks had ended:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, equiv, rtl
     - pass
   * - placement, grid, parasitics, electrical, corners
     - pass
   * - slack
     - pass, 42 of 42 items in both modes at SS, TT and FF
   * - lvs
     - pass
   * - crossings
     - fail
   * - frozen, rebuilt, antenna
     - not applicable

The checks still running or not yet started were drc, routing, macros,
clocks, sdc, constrained, exceptions, power, ir, bench, coverage, mutants,
gatesim, levels, goals and record. An earlier run limited to timing and layout
(``--only``, in its own folder) passed clocks, sdc, constrained and
exceptions, and missed setup at SS by 1.2 ps on one input register, which the
whole run no longer shows.

Reset crossing
--------------

::

  fail reset/core_rst_n: core_rst_n reaches u_regfile.u_gate_det_threshold.u_icg.ENA,
    which is no flip-flop, core_rst_n to release_delay[5]: stage 1 of 2
    (release_delay[5]) must feed one flip-flop of its own clock and nothing
    else, and feeds u_regfile.access, u_regfile.ack_wait[0] ... and 125 more

The reset scheme allows the raw reset to reach synchronizer chains only. In
the reworked top, the released reset runs east through a register a column
and the output registers of each column assert through a synchronizer of their
own, and the check reads the first of those registers as a synchronizer's
first stage that feeds many flops and a clock gate's enable. The fix is in the
RTL of the reset distribution and is open; it is listed in
``signoff/pending``.

Whole run of the same layout
----------------------------

The same RTL and scripts (commit ba813e7, ``top-finish-2``), rebuilt on a new
machine, went through a whole run to its end, in a folder of its own and
with ``-j 4``. The layout tool's timing was +17.6 ps setup and +10.0 ps hold,
as before. The run took 2 hours 20 minutes, 1 hour 40 minutes of it in DRC::

  SIGNOFF FAIL iqc_top (not signed off): 23 passed; failed: drc, levels,
    record; open: mutants, gatesim, crossings

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ir
     - pass, with M7 straps every 5.4 um (``runs/top-grid-drop.rst``)
   * - power, routing, clocks, sdc, constrained, exceptions, coverage, bench
     - pass
   * - crossings
     - open, the reset distribution as above
   * - gatesim
     - open, 0 of 14: every run stops at time 0 on the reciprocal's range
       check, as the partitions run as RTL from a random start in which
       ``rst`` can start low before any reset
   * - mutants
     - open, 24 of 30 as in ``runs/mutants-top.rst``
   * - levels
     - fail, because no run of the partition had judged its GDS on that
       machine
   * - record
     - error, as the top had no figures in ``runs/signoff.csv``
   * - drc
     - fail, 4 markers of M5.S.2 in the 282 of 1,408 windows that the deck
       drew

The DRC markers are pairs of M5 line ends 39 nm apart, against 40 nm, on the
track of a partition pin just south of the north row's pin edge::

  fail rule/M5.S.2: 4 of 'Min. vertical spacing between M5 : 40nm' at
    (469.69, 113.11) in iqc_top, (469.69, 113.07) in iqc_top,
    (223.79, 113.07) in iqc_top and 1 more; stock blocks have none

At (223.788, 113.07) the upper shape is the M5 enclosure of a 1 x 2 V4 via
array inside the partition, which lands the pin's M4 wire on the M5 pin at
the pin's outer end and reaches 23 nm past the partition's outline. The
lower shape is a wire of the top on another net, a scan link of column 0,
which runs up the pin's track in the spine and turns to M6 at 113.040 um. The
top reads the pin from the partition abstract, where it ends at the outline,
so the router kept 62 nm from it rather than 39 from the real metal. The same
via overhang is what the abstract's 23 nm bloat covers beside the pins.

The fix belongs to the partition, whose vias should not reach past its
outline: a thin M4 and M5 routing blockage along the pin edge, so that the
router lands each pin one via pitch inside. The routed partition and the top
must then be rebuilt. Until then the miss stands in ``signoff/pending``.
Sign-off draws its windows at random, so a run can pass DRC on this layout
without the fault being gone.

The gate-level simulation and reset crossing misses were fixed in the RTL
for the next run (``runs/signoff-top-2.rst``).
