Release 1.1
===========

Release 1.1 is commit 501f695. It adds the 1.2 GHz grade, ``iqc_chain_1200``
and ``iqc_top_1200``, to the A0 and B0 layouts of release 1.0. In a fresh
clone of it on this machine's 15 cores we ran::

  make -j3 signoff SIGNOFF_FLAGS=--release
  make handoff

The first laid out both levels of A0, then those of B0 and of the grade side
by side, ran the sign-off command with the release bars on the three
partitions side by side and then on the three tops, each with ``-j 5``, and
then every own check of the three. The release bars fail any open item, and
the pending list ``tb/pending`` was empty. The grade's rows of
``runs/signoff.csv``, which the record check compared with, were written by
``--record`` on layouts built from the same sources before the commit
(``runs/grade-1200.rst``), and the rows of A0 and B0 are those of release
1.0.

Layouts
-------

Every layout came out byte for byte as before. The final DEF and GDS of
``iqc_chain``, ``iqc_top``, ``iqc_chain-b0`` and ``iqc_top-b0`` equal those of
the release 1.0 run, and the final DEF and GDS of ``iqc_chain_1200`` and
``iqc_top_1200`` equal those on which the grade's figures were recorded. A0
and B0 were signed off again all the same, since ``make signoff`` runs every
level.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - result
   * - all six layouts to GDS, base-layer XOR of B0
     - 15:45
     - ``finish-8``, ``top-finish-8``, ``b0-eco-4``, ``top-b0-eco-4``,
       ``finish-1200-1``, ``top-1200-2``
   * - sign-off of the three partitions, release bars
     - 16:33
     - SIGNOFF PASS at each
   * - sign-off of the three tops, release bars
     - 18:01
     - SIGNOFF PASS at each
   * - own checks of A0, B0 and the grade
     - 18:16
     - every check passes
   * - ``make handoff``
     - 18:44
     - 84 views of both levels of A0, B0 and the grade, every SDC read
       back

The run started at 15:14 and the hand-off ended at 18:44, 3 hours 31 minutes
in all. The hand-off's 36 read-backs all finished, with worst setup +38.2,
+25.4 and +17.4 ps and worst hold +10.9, +10.9 and +11.7 ps in A0, B0 and the
grade (the partition's read-back below its sign-off figure is explained in the
integration notes, Port budgets). The verdicts::

  SIGNOFF PASS iqc_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS iqc_chain_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS iqc_chain-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS iqc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS iqc_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS iqc_top-b0: 31 passed; not applicable: antenna, rebuilt, faults

Lock, goals and record passed at each level, the record check finding no
figure missing from ``runs/signoff.csv`` and none unmeasured.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - figure
     - ``iqc_chain``
     - ``iqc_top``
     - ``iqc_chain-b0``
     - ``iqc_top-b0``
     - ``iqc_chain_1200``
     - ``iqc_top_1200``
   * - period
     - 892.9 ps
     - 892.9 ps
     - 892.9 ps
     - 892.9 ps
     - 833.3 ps
     - 833.3 ps
   * - setup at SS, hold at FF
     - +47.1, +11.7 ps
     - +37.1, +9.3 ps
     - +34.3, +11.7 ps
     - +37.2, +9.4 ps
     - +20.6, +11.5 ps
     - +22.4, +9.3 ps
   * - synthesized cells, placed cells
     - 30,506, 36,506
     - 11,600, 19,966
     - 30,615, 36,506
     - 11,594, 19,966
     - 30,506, 37,153
     - 11,600, 19,270
   * - power on the workload, static drop
     - 41.5 mW, 0.44%
     - 339.6 mW, 1.36%
     - 41.5 mW, 0.44%
     - 339.6 mW, 1.36%
     - 44.6 mW, 0.48%
     - 363.9 mW, 1.45%
   * - port registers from their mean, worst corner
     - 12.2 ps
     - 40.2 ps
     - 12.2 ps
     - 40.2 ps
     - 10.7 ps
     - 40.1 ps
   * - coverage, lines and branches
     - 99.2%, 98.5%
     - 99.3%, 98.7%
     - 99.2%, 98.5%
     - 99.3%, 98.7%
     - 99.2%, 98.5%
     - 99.3%, 98.7%
   * - mutants, all and control
     - 90%, 90%
     - 86.7%, 90%
     - 90%, 90%
     - 86.7%, 90%
     - 90%, 90%
     - 86.7%, 90%

The own checks printed, for the grade::

  scan_shift: PASS, 4 chains of 1386, 1386, 1386, 1386 flops shift 128 bits through in
    iqc_chain.def, every clock edge at least 5.000 ns after a change of a test pin
  slvt_share: PASS, 7.6% of 37153 cells are SLVT in iqc_chain.def (limit 28%)
  utilization: PASS, 51.8% of the 13923 um2 core from the synthesized netlist
  spares: PASS, 84 groups are 2.48% of the cell area, every row position within 17.0 um
  slvt_share: PASS, 5.4% of 19270 cells are SLVT in iqc_top.def (limit 28%)
  spares: PASS, 95 groups are 5.65% of the cell area, every row position within 16.4 um
  flat_timing: PASS, func slow setup 19.7 hold 19.7, func fast setup 175.6 hold 9.3,
    shift slow setup 4560.0 hold 19.7, shift fast setup 9532.1 hold 11.6 ps

and for A0 and B0 the lines of release 1.0, with the base-layer XOR of 19
and 22 layers passing and A0's flat timing at +33.9 ps setup and +9.3 ps
hold, as in release 1.0. ``make -j3 signoff`` ended with exit 0 at 18:16.

Not checked
-----------

- The top's DRC is sampled by the sign-off command: 282 of 1,408 windows at
  each of the three tops, and 36 of 150 at each partition.
- Paths and power through the SRAMs rest on typical-only views and are
  estimates.
- The grade's port registers are 1.5 ps inside the spread limit at SS, and
  the trial that would widen that margin (``top-1200-3``) was not routed.
