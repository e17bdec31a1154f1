Release 1.2
===========

Release 1.2 is commit a4dae6e. It adds the power-up fix of the register port
to B0's top and to the 1.2 GHz grade's top (``runs/powerup-fix.rst``) and
corrects the documents. A0 is unchanged. In a fresh clone of it on this
machine's 15 cores we ran::

  make -j3 signoff SIGNOFF_FLAGS=--release
  make handoff

The first laid out both levels of A0, then those of B0 and of the grade side
by side, the grade's top with its ECO stage, ran the sign-off command with
the release bars on the three partitions side by side and then on the three
tops, each with ``-j 5``, and then every own check of the three. The pending
list ``tb/pending`` was empty. The rows of ``runs/signoff.csv`` for the B0 and
grade tops were written by ``--record`` on layouts built from commit 85cee3e
before the commit (``runs/powerup-fix.rst``), and the others are those of
earlier releases.

An earlier start from commit 1c4995d laid out all six levels but stopped at
the grade top's sign-off, which found neither the fixed RTL nor its
reference netlist: no rule of ``make signoff`` built them, and the working
build had them from earlier commands. Commit a4dae6e has the grade's layout
step build both, and the run was started again from a fresh clone.

Layouts
-------

Every final DEF, and the GDS of both ECO tops, equals byte for byte the one
of the build on which the figures were recorded: ``finish-8``,
``top-finish-8``, ``b0-eco-4``, ``top-b0-eco-5``, ``finish-1200-1``,
``top-1200-2`` and ``top-1200-eco-1``. The base-layer XOR of B0 passed on 19
and 22 layers. The A0 layouts were not compared with those of release 1.1,
whose build was not kept.

Results
-------

The run started at 05:27. The layouts had ended by 05:42, the partitions'
sign-offs by 06:12 and the tops' by 07:01, as the log read at those times,
and ``make -j3 signoff`` ended with exit 0 at 07:05, 1 hour 38 minutes in
all. The verdicts::

  SIGNOFF PASS iqc_chain: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS iqc_chain_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS iqc_chain-b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS iqc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS iqc_top_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS iqc_top-b0: 30 passed; not applicable: lock, antenna, rebuilt, faults

The clone had no locked folder beside it, so the lock check had nothing to
compare with there. In the project's own checkout ``signoff lock`` passed: no
locked file missing or changed, and no pending row off the locked list.
Goals and record passed at each level.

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
     - 11,807, 19,966
     - 30,506, 37,153
     - 11,791, 19,270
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

The own checks printed, for the grade's top::

  slvt_share: PASS, 5.4% of 19270 cells are SLVT in iqc_top.def (limit 28%)
  spares: PASS, 95 groups are 5.65% of the cell area, every row position within 16.4 um
  flat_timing: PASS, func slow setup 19.7 hold 19.7, func fast setup 175.6 hold 9.3,
    shift slow setup 4560.0 hold 19.7, shift fast setup 9532.1 hold 11.6 ps

and A0's flat timing read +33.9 ps setup and +9.3 ps hold, as before. Every
scan shift, SLVT, utilization, spare, M6 band, channel, four-state reset and
base-layer check of the three passed.

``make handoff`` then wrote 84 views of both levels of A0, B0 and the grade
and ended with exit 0 at 07:15, 1 hour 49 minutes after the start. Its 36
read-backs all finished, with worst setup +38.2, +25.4 and +17.4 ps and
worst hold +10.9, +10.9 and +11.7 ps in A0, B0 and the grade, as in release
1.1 (the partition's read-back below its sign-off figure is explained in the
integration notes, Port budgets).

Not checked
-----------

- The top's DRC is sampled by the sign-off command: 282 of 1,408 windows at
  each of the three tops, and 36 of 150 at each partition.
- Paths and power through the SRAMs rest on typical-only views and are
  estimates.
- The grade's port registers are 1.5 ps inside the spread limit at SS.
