Second sign-off of the chain partition
======================================

This run took ``finish-5``, the layout with the fixes that the first sign-off
asked for (``signoff-chain-1.rst``), and recorded its figures in
``runs/signoff.csv``::

  signoff run signoff/iqc_chain.toml --record --out build/signoff/iqc_chain

It ran for 41 minutes and ended::

  SIGNOFF PASS iqc_chain: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Changes since the first run
---------------------------

- Each SRAM clock pin has a buffer of its own beside it, on the input net of
  the chosen leaf buffer.
- Hold is repaired once more on the extracted wires after detailed routing,
  with the same 10 ps margin.
- The macro grid lays M5 pairs at 1.35 um over each SRAM and ties them to the
  M6 straps, and it has no halo.
- The grid stage draws the supply pins again from the M6 straps alone. The
  grid generator had also made pins of the M1 and M2 rails and the M5 straps
  where they meet the die edge, in every layout so far. The floorplan check
  read only the first shape of each pin and missed them. It now reads every
  shape, and fails on the ``finish-2`` DEF::

    FAIL  layers         no supply or signal metal above M6; supply pins on ['M1', 'M2', 'M5', 'M6']

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first run (finish-2)
     - this run (finish-5)
   * - setup WNS at SS, functional (ps)
     - +21.4
     - +20.9
   * - hold WNS at SS, TT, FF (ps)
     - +8.5, +8.1, +5.6
     - +30.3, +20.0, +12.6
   * - clock slew at TT (ps, at most 60)
     - 80.3
     - 38.7
   * - drop on VDD, VSS (at most 0.8%)
     - 0.98%, 1.25%
     - 0.44%, 0.43%
   * - mutants caught, all and control
     - 83.3%, 80%
     - 86.7%, 90%
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - placed cells, cell area (um2)
     - 35,682, 5,250
     - 36,095, 5,285
   * - power on the workload (mW)
     - 41.5
     - 41.6

Setup at TT and FF is +246 and +279 ps, and in shift mode every corner has
4.7 ns or more. The worst setup path runs from the smoother's window
register into ``u_smoother.total_i[25]``, the worst hold path is a scan link
in the FFT butterfly. The clock latency at SS is 252 ps with 20.7 ps of skew,
and the port registers lie within 12.9 ps of their mean arrival.

The mutants check is on the RTL and its benches, and no layout change moves
it. Between the two runs the draw came out one mutant better: 26 of 30
caught against 25.

Checks of our own
-----------------

On the final layout ``make check``, ``make checks-chain`` (scan shift of
four chains of 1,375 and 1,376 flops, SLVT 7.5%, utilization 51.9%, spares,
M6 bands with the abstract) and ``make equivalence`` on the placed netlist
pass. The flow gave the same DEF to the byte in a second build folder. The
routed layout is in ``doc/images/chain_routed.png``.

Not checked
-----------

The SRAM views are typical only, so the paths through the SRAMs and their
share of the power and drop are estimates. The partition's hold is not yet
timed flat with the top, which can take 4 to 6 ps of it.
