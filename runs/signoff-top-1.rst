First sign-off of the top
=========================

The first whole sign-off run of ``iqc_top`` took ``top-finish-1``, the routed
top with the eight partitions of ``finish-5`` as instances::

  signoff run signoff/iqc_top.toml --record -j 4 --out build/signoff/iqc_top

The run had not finished when this record was written. After about 16
minutes these checks had ended:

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
