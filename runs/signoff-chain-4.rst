Fourth sign-off of the chain partition, from a clean checkout
=============================================================

This run is the partition's half of ``make signoff`` on a fresh clone of
commit 80910b5, with an empty build folder and HOME::

  make -j2 signoff SIGNOFF_FLAGS=--record

The make rules synthesized the partition, laid it out to ``finish-7`` and
streamed its GDS, wrote its timing views a corner a session, and then ran
the sign-off command on it while the top's layout went on beside it::

  signoff run signoff/iqc_chain.toml -j 8 --record --out build/signoff/iqc_chain

``finish-7`` differs from ``finish-6`` only by the keep attributes on the B0
hooks of the ratio lanes (commit 7594383). Synthesis had swept the
``norm_shift`` registers, which nothing reads in A0, and with them the named
enables that the B0 floor gates. Their keeping changed the mapping of much
untouched logic: 31,247 synthesized cells against 30,829, and 52.32% against
52.03% by ``checks/utilization.py``. The layout tool gave +22.4 ps setup and
+12.5 ps hold at the end.

The run took 44 minutes and ended::

  SIGNOFF PASS iqc_chain: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The lock check had nothing to compare in the clone, which has no locked
limits beside it; the limits themselves are in the configuration's included
file, as in every run.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``finish-6`` (signoff-chain-3)
     - ``finish-7``
   * - setup WNS at SS, functional (ps)
     - +45.4
     - +34.0
   * - hold WNS at FF (ps)
     - +11.5
     - +12.4
   * - drop (at most 0.8%)
     - 0.44%
     - 0.44%
   * - power on the workload (mW)
     - 41.7
     - 41.6
   * - synthesized / placed cells
     - 30,829 / 36,915
     - 31,247 / 36,655
   * - coverage, lines / branches
     - 99.2% / 98.6%
     - 99.2% / 98.6%
   * - mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - gate-level runs
     - 22 of 22
     - 22 of 22

The figures are in ``runs/signoff.csv``.
