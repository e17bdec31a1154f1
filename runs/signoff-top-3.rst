Third sign-off of the top
=========================

Two whole runs of the top followed the partition's ``finish-7``
(``runs/signoff-chain-4.rst``).

The first is the top's half of ``make -j2 signoff`` on a fresh clone of
commit 80910b5. The make rules laid out ``top-finish-5`` beside the
partition's sign-off and ran the command once that had ended::

  signoff run signoff/iqc_top.toml -j 8 --record --out build/signoff/iqc_top

It passed 27 checks, crossings, gate-level simulation, slack (+15.2 ps setup
at SS, +9.2 ps hold at FF), drop, LVS, mutants (26 of 30) and levels among
them, and failed only on a pending row::

  FAIL  drc          3 of 4 items passed, 3654 s
          fail pending/rule/M5.S.2: nothing fails under the pending row
            iqc_top:drc:rule/M5.S.2: remove the row
  SIGNOFF FAIL iqc_top (not signed off): 27 passed; failed: drc

The row stood for the six M5.S.2 markers of ``top-finish-3``. Meanwhile the
DRC of ``top-finish-4`` alone (``signoff run --only drc``) had drawn the same
six markers, so the 40 nm apron of the abstract had not cured them: the top's
wire is a short M5 stub to a via on the M6 track just outside the partition,
and the router ends the via's M5 enclosure flush with the obstruction, 39 nm
from the partition's supply via metal. ``top-finish-5`` happened to route no
such stub in the drawn windows. The abstract now closes M5 100 nm past the
partition's north and south edges (commit 885ff8c), the row was dropped, and
the top was laid out again on the same ``finish-7`` (``top-finish-6``, +10.4 ps
setup and +10.2 ps hold in the layout tool's timing). Its whole run at commit
88c3e43 took 62 minutes::

  SIGNOFF PASS iqc_top: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, faults, record

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-finish-3`` (signoff-top-2)
     - ``top-finish-5``
     - ``top-finish-6``
   * - setup WNS at SS, functional (ps)
     - +36.7
     - +15.2
     - +2.5
   * - hold WNS at FF (ps)
     - +9.8
     - +9.2
     - +8.6
   * - drop (at most 1.7%)
     - 1.35%
     - 1.35%
     - 1.36%
   * - power on the workload (mW)
     - 340.0
     - 339.9
     - 339.9
   * - synthesized / placed cells
     - 11,598 / 25,047
     - 11,717 / 24,535
     - 11,717 / 24,319
   * - mutants, all / control
     - 25 of 30 / 17 of 20
     - 26 of 30 / 18 of 20
     - 26 of 30 / 17 of 20
   * - DRC in the 282 drawn windows
     - 6 markers of M5.S.2
     - none
     - none

The worst setup path of ``top-finish-6`` runs from ``u_chain3/peak_map[74]``
through the inverters that carry it across the column to the vote counter
``gen_column[3].u_column.count[298]``, behind five hold buffers (130 ps) that
the hold repair put on the same path. The partition's clock-to-output of
427 ps there comes from its slow view.

The mutant draw is that of the RTL with the kept B0 hooks. The weak run now
drives chain 0 at -39 dBFS and catches the fetch mutant of ``u_chain0`` that
survived ``top-finish-3``; the survivors are the gain-mode start in chain 1,
the FFT's done strobe in its clock-gate enable, the reset synchronizer's
second flop of chain 2 and an FFT bank's chip enable, as before.

Flat timing
-----------

``checks/flat_timing.py`` read both levels' final netlists and SPEF from the
runs of ``finish-7`` and ``top-finish-6``, the partition's under each instance
path, in sta (21 minutes)::

  flat_timing: PASS, func slow setup 6.3 hold 22.0, func fast setup 205.5
    hold 8.6, shift slow setup 4503.6 hold 27.3, shift fast setup 4725.7
    hold 11.2 ps

Flat setup at SS is 3.8 ps better than the top's run on the partition's
views, and flat hold at FF equals it.

The project's own checks on ``finish-7`` and ``top-finish-6`` all passed but
the partition's utilization (52.3% against 52%).
