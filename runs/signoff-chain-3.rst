Third sign-off of the chain partition
=====================================

This run took ``finish-6``: the partition with the gain window of review
case R1 (148 cells, the new output ``status_gain_range``) on the frozen
outline, the RTL checks that start one edge after their first reset, and
the bench with the runs ``offset``, ``peaks``, ``access`` and ``weak``. The
layout tool's own timing gave +38.0 ps setup and +11.7 ps hold::

  signoff run signoff/iqc_chain.toml --record -j 5 --out build/signoff/iqc_chain

It ran for 55 minutes at commit d7f762f, beside the top's run, and ended::

  SIGNOFF PASS iqc_chain: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Two earlier starts of the same run were stopped. The first failed the design
check on a file-level ``ifndef SYNTHESIS`` in the check-start module, which
the check reads as code that one tool sees and another does not; the
module is now plain and both netlists stayed byte-identical. The second was
stopped when the top's gate-level simulation showed a bench fault (below).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``finish-5`` (signoff-chain-2)
     - ``finish-6``
   * - setup WNS at SS, functional (ps)
     - +20.9
     - +45.4
   * - hold WNS at FF (ps)
     - +12.6
     - +11.5
   * - drop (at most 0.8%)
     - 0.44%
     - 0.44%
   * - power on the workload (mW)
     - 41.6
     - 41.7
   * - synthesized cells
     - 30,718
     - 30,829
   * - coverage, lines and branches
     - 99.2%, 98.6%
     - 99.2%, 98.6%
   * - mutants caught
     - 86.7%
     - 86.7% (26 of 30), control 90%

DRC found no marker outside the rules that stock blocks break too (14,503
markers in 12 such rules), and LVS traced every pin and port.

Gate-level simulation
---------------------

The sign-off simulates the netlists from three random starts and from all
ones. The top's first run of this layout failed every bench run at core
cycle 0 with ``corrected_valid with no sample in flight``: at the first edge
of the power-up reset the output registers still hold the start state. The
bench now leaves the outputs unchecked until a first reset has ended, and
checks the reset values from the second reset edge on, as it did for later
resets. The RTL checks that stopped the earlier runs at time 0 (the
reciprocal's range check) now start one edge after their module's first
reset.
