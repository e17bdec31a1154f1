Second sign-off of the top
==========================

This run took ``top-finish-3``: the top with the reworked reset distribution
and register port, the ``peak_update`` strobe and the partition's new
``status_gain_range``, on the eight copies of ``finish-6``
(``runs/signoff-chain-3.rst``). The layout tool's own timing gave +17.0 ps
setup and +10.2 ps hold::

  signoff run signoff/iqc_top.toml --record -j 9 --out build/signoff/iqc_top

It ran for 61 minutes at commit d7f762f, beside the partition's run, and
ended::

  SIGNOFF FAIL iqc_top (not signed off): 26 passed; failed: levels; open:
    mutants, drc; not applicable: frozen, antenna, rebuilt, faults, record

Two earlier starts were stopped. The first failed the crossing check on its
pending row, because the reset crossing passed and the row for its old miss
was still listed; the second failed the gate-level simulation on a bench
fault that ``runs/signoff-chain-3.rst`` describes.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - first run (``top-finish-2``, ``signoff-top-1.rst``)
     - this run (``top-finish-3``)
   * - crossings
     - open, raw reset into the release delay and 128 loads
     - pass
   * - gatesim
     - open, 0 of 14
     - pass, 22 of 22
   * - setup WNS at SS, functional (ps)
     - pass
     - +36.7
   * - hold WNS at FF (ps)
     - pass
     - +9.8
   * - output setup on ``corrected_data`` at SS (ps)
     - +198
     - +180, counted from the port registers' mean clock arrival of 589 ps
   * - drop
     - pass
     - 1.35% (9.5 mV), at most 1.7%
   * - mutants
     - 24 of 30
     - 25 of 30 (83.3%, bar 85%), open
   * - drc
     - M5.S.2, 4 markers
     - M5.S.2, 6 markers, open
   * - levels
     - fail, no run of the partition on that machine
     - fail, see below

Flat timing
-----------

``make flat-timing`` read both levels' final netlists and SPEF from these two
runs, the partition's under each instance path, in sta::

  flat_timing: PASS, func slow setup 45.0 hold 17.5, func fast setup 228.8
    hold 9.8, shift slow setup 4541.2 hold 23.6, shift fast setup 4742.3
    hold 11.5 ps

Mutants
-------

The draw changed with the RTL. Five survive::

  survivor 0 (all): rtl/iqc_ratio_fetch.sv:449: bit 5 of 'magnitude | ...'
    stuck at 0, in the logic of u_chain0.u_ratio.u_fetch.magnitude
  survivor 6 (all): rtl/iqc_ratio.sv:168: the case match for 'if (start)'
    stuck at 1, in the logic of u_chain1.u_ratio.gain_mode
  survivor 9 (all): rtl/iqc_chain.sv:173: u_chain0.u_fft.u_control.done
    stuck at 0 in the FFT's clock-gate enable
  survivor 24 (all): rtl/iqc_reset_sync.sv:13: u_chain2.u_reset_sync.held is
    never reset
  survivor 25 (all): rtl/iqc_sram_128x64.sv:11: u_chain1's bank F2 chip
    enable stuck at 1

The new run ``weak`` catches the fetch mutant in chains 2 to 4, whose channel
words have bit 5 as their highest set bit, but the draw plants it in
``u_chain0``, which that case drives at -30 dBFS. A weak case with chain 0
at the lower levels is the next test. Survivor 6 delays nothing that the
ports show (``doc/verification.rst``), and survivors 9, 24 and 25 were
analysed in ``runs/mutants-top.rst``.

DRC
---

The deck drew 282 of the 1,408 windows and found six markers of M5.S.2, the
same line-end spacing at the partition's supply vias as in the first run::

  fail rule/M5.S.2: 6 of 'Min. vertical spacing between M5 : 40nm' at
    (261.66, 113.07) in iqc_top, (261.66, 113.11) in iqc_top,
    (310.24, 113.07) in iqc_top and 3 more; stock blocks have none

The abstract at HEAD closes M5 40 nm further past the partition's north and
south edges. The top routed with it (``top-finish-4``) has no M5 line end
facing a partition edge within 63 nm, against 282 in ``top-finish-3``, by a
count over the routed DEF. It has not had a sign-off run.

Levels
------

The top's run started while the partition's run of ``finish-6`` was still
going, and its level check found no run that had judged the partition's
GDS::

  fail iqc_chain: no run of its own has judged this GDS; see 'signoff help levels'

The partition's run then ended with SIGNOFF PASS on the same GDS (sha256
c5f79ca4...) and RTL, and the level check run alone afterwards passed::

  signoff run signoff/iqc_top.toml --only levels --out ...
  PASS  levels       1 of 1 items passed, 23 s

The next whole run of the top must start after the partition's run has
ended.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power on the workload, eight partitions at 41.6 mW each and the top
     - 340 mW
   * - synthesized cells, placed cells
     - 11,598, 25,047
   * - coverage of lines and branches over all modules
     - 99.3%, 98.7%
   * - control mutants
     - 85% (17 of 20)
   * - clock latency at the port registers, SS
     - 589 ps

