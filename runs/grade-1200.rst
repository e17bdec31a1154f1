The 1.2 GHz grade
=================

The grade runs ``core_clk`` at 833.3 ps on the released outlines, pins and
macro places (implementation plan, Speed grade at 1.2 GHz). We first timed
the released layouts at the new period, then laid out the partition and the
top with A0's scripts and the new period, and signed off what came out.

Released layouts at 833.3 ps
----------------------------

``grade-probe-1``: the grade's sign-off configurations pointed at copies of
``finish-8`` and ``top-finish-8`` from release 1.0, with ``signoff run
--only slack``. Extraction and constraints are sign-off's own, with the
period from ``CORE_PERIOD``::

  fail setup/func/SS: -0.012537 ns (at least 0), u_fft.u_twiddle.sine[2]$_DFF_P_/QN
       to u_fft.u_butterfly.imag_sine_low[31]$_DFF_P_/D; 12 of 11509 endpoints miss, by 0.08249 ns in all
  fail min_period/func/SS: -0.021508 ns (at least 0), u_chain0/core_clk; 8 of 8 endpoints miss

The partition misses on the FFT's twiddle registers into the butterfly's low
partial products (``imag_sine_low``, ``imag_cosine_low``, three of the four
worst groups) and on the detector's squares (``u_detector.arrived_q`` into
``low_square_q``, -10.4 ps). The worst path spends 786 ps in logic and wire,
and its launching register is clocked 43 ps after the capturing one, 25 ps of
which the common path returns. The top's own paths pass at +7.3 ps, the worst
being ``scan_in`` into the partitions and ``timing_ltf_start`` into the
sequencer. It fails only on the partition's view, whose own paths miss.

The partition
-------------

``finish-1200-1`` lays out ``synth-5``, the A0 netlist, copied into
``build/iqc_chain_1200``, so ``checks/utilization.py`` reads 51.80% as in A0.
Every step aims at 833.3 ps, and nothing else changed. Repair swapped
thresholds and sizes on the paths that missed:

.. list-table::
   :header-rows: 1

   * - figure
     - ``finish-8`` (892.9 ps)
     - ``finish-1200-1`` (833.3 ps)
   * - setup after placement, tree, global route (flow)
     - +31.3, n/a, n/a ps
     - +16.9, +11.5, +10.8 ps
   * - setup / hold, finished layout (flow)
     - +38.1 / +12.0 ps
     - +17.1 / +11.7 ps
   * - setup at SS / hold at FF, sign-off
     - +47.1 / +11.7 ps
     - +20.6 / +11.5 ps
   * - cells placed, cell area
     - 36,506, 5,331.9 um2
     - 37,153, 5,392.0 um2
   * - SLVT share of cells
     - 4.5%
     - 7.6%
   * - power on the workload, static drop
     - 41.5 mW, 0.44%
     - 44.6 mW, 0.48%
   * - router violations
     - 0
     - 0

The layout took 3 minutes 13 seconds from the copied netlist to GDS on
8 threads. The whole sign-off run, with ``--record``, ended ``SIGNOFF PASS
iqc_chain_1200: 28 passed`` and wrote the grade's rows of
``runs/signoff.csv``.

The top, synthesized for the grade
----------------------------------

``top-1200-1`` synthesized the top for 833.3 ps with the grade partition's
slow view (11,605 cells, 480 um2 more than A0's netlist by the tool's
estimate) and laid it out with A0's scripts. The route stage's forecast let it
through, but barely::

  The tightest area, (407.0, 100.3) (409.3, 102.6) um, asks for 133% of what
  detailed routing fills with ease; ... what passes 115% adds up to 82 tracks

(``top-finish-8``'s forecast read 117% and 21 tracks.) On the global routes
the vote counters of columns 1 and 2 (``gen_column[1].u_column.count[40]``,
-43.1 ps) missed by detours, and repair added to the crowding. Detailed
routing stopped after three starts with 4,940 violations, 1,830 of them
end-of-line keep-outs and 1,107 shorts, nearly all at the pin edges of
partitions 1 and 2 facing the spine (x = 233 to 260 and 392 to 424 um,
y = 90 to 120 um), and 9 slew misses. This is the spot where the route
forecast of release 1.0 also turned for changes elsewhere
(``runs/top-clock-strips.rst``).

We then laid out A0's synthesized top instead (``top-1200-2``), since its
paths had met at 833.3 ps in ``grade-probe-1``. Its forecast read 117% and
25 tracks at (233.7, 101.5) um, and detailed routing came to 0 violations
in its eighth pass (16,741, 19,048, 8,792, 5,046, 3,878, 1,331, 1, 0):

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-finish-8``
     - ``top-1200-1``
     - ``top-1200-2``
   * - netlist
     - A0, for 892.9 ps
     - for 833.3 ps
     - A0, for 892.9 ps
   * - setup after placement / tree / global route (flow)
     - +117.5 / +25.2 / -1.3 ps
     - +61.5 / +0.6 / -18.6 ps
     - +91.8 / +12.1 / -43.1 ps
   * - setup / hold, finished layout (flow)
     - +44.5 / +10.2 ps
     - stopped in routing
     - +22.9 / +10.3 ps
   * - cells placed, cell area
     - 19,966, 2,761.5 um2
     - 19,021, 2,683.2 um2
     - 19,270, 2,670.5 um2
   * - router violations
     - 0
     - 4,940
     - 0

``signoff run --only slack,electrical,clocks`` on ``top-1200-2`` passed all
three, with +22.4 ps setup at SS and +9.3 ps hold at FF, and the port
registers 40.1 ps from their mean at SS (limit 41.7 ps), 34.0 at TT and
32.4 at FF.

Power and drop
--------------

From the whole sign-off runs, on the bench's workload run at TT (the sign-off
command's power corner). The drop counts each SRAM active at its fixed
figure, 3.22 and 5.36 mW in the grade against 3 and 5 mW in A0:

.. list-table::
   :header-rows: 1

   * - figure
     - ``finish-8``
     - ``finish-1200-1``
     - ``top-finish-8``
     - ``top-1200-2``
   * - power on the workload
     - 41.52 mW
     - 44.57 mW
     - 339.58 mW
     - 363.92 mW
   * - of which the SRAMs by their typical views, or the partitions at the top
     - 36.98 mW
     - 39.60 mW
     - 332.8 mW (8 x 41.6)
     - 356.8 mW (8 x 44.6)
   * - leakage of the standard cells
     - 0.941 mW
     - 0.956 mW
     - 0.014 mW
     - 0.020 mW
   * - static drop (limit)
     - 0.44% (0.8%)
     - 0.48% (0.8%)
     - 1.36% (1.7%)
     - 1.45% (1.7%)

Power rises by 7.3% at the partition and 7.2% at the top, about the ratio of
the clocks (7.2%). The bench drives one sample every seven cycles at either
clock, so the grade's figures are at 171 MS/s and stand about 7% above what
the 160 MS/s stream draws at 1.2 GHz. The SLVT share that the grade adds
(7.6% against 4.5% of the partition's cells) raises its cells' leakage by
0.015 mW, 1.6%, at TT. Leakage at SS was not measured. The top's drop was
computed with 44.6 mW a partition, which make takes from the grade
partition's sign-off report.

Hold buffers and the port strips
--------------------------------

``flow/top/hold_report.py`` on the final netlists:

.. list-table:: hold buffers by source and sink
   :header-rows: 1

   * - source -> sink
     - ``top-finish-8``
     - ``top-1200-2``
   * - port -> ``gen_input`` D
     - 951
     - 1,326
   * - ``gen_output`` -> port
     - 351
     - 6
   * - columns and partition peak maps -> ``gen_column`` D
     - 242
     - 180
   * - port -> input logic
     - 66
     - 80
   * - port -> ``u_csr_port`` D
     - 58
     - 54
   * - scan links (SI)
     - 117
     - 89
   * - all
     - 1,942
     - 1,802

The cause is the one found in release 1.0. Each sample input counts from the
reference register's early clock arrival, and its strip register captures
on its own late arrival. Sign-off credits none of the tree that the two share,
so the 5% early and late derates open about a tenth of the latency between
them, 37.5 ps of the 375 ps at FF, before any skew. Outputs are the mirror
case. The strips' clocking answers it by leading the input strips and lagging
the output strips, each by one leaf buffer, within the port registers'
spread, which must stay within 5% of the period of their mean (41.7 ps at the
grade, 44.6 ps in A0).

In ``top-1200-2`` the output strips took a lag of 23.9 to 34.5 ps at SS, but
only one input strip a lead (31.8 ps), because the grade's tree gave the other
seven leaf buffers of 32.2 to 48.3 ps, over the 32 ps that the flow allows a
lead. So the output strips needed almost no hold buffers and the input strips
more than in A0. The spread is set at every corner by the output strips'
``corrected_valid`` registers, which run on the free clock, not behind the
strip's gate, and so take no lag: at SS they arrive 567 to 597 ps against a
mean of 607 ps, while the lagged data registers arrive 596 to 621 ps and the
input strips 583 to 616 ps (midway arrivals).

``top-1200-3`` (trial, on the placement of ``top-1200-2``) moved each output
strip's ``corrected_valid`` register onto the strip's lagged clock, which
takes the early end off the spread, and let every input strip lead by its
leaf buffer (31.8 to 48.3 ps at SS). The route stage's forecast stopped it at
the spine of column 2 (17,542 violations forecast, 566 of them at (410.4,
105.0) to (415.0, 109.4) um, and groups of over 100 with no net at all just
inside partition 2's pin edge at y = 97 to 100 um). The clock-tree stage had
passed, with +11.6 ps setup and +10.2 ps hold. It was not routed, so its
hold buffers and spread are not known, and the grade keeps the strips of
A0. The forecast's turns at this spot for small changes elsewhere remain
unexplained, as in release 1.0.

Own checks
----------

``make grade-checks`` on ``finish-1200-1`` and ``top-1200-2``, with the
grade's sign-off runs::

  scan_shift: PASS, 4 chains of 1386, 1386, 1386, 1386 flops shift 128 bits through in
    iqc_chain.def, every clock edge at least 5.000 ns after a change of a test pin
  slvt_share: PASS, 7.6% of 37153 cells are SLVT in iqc_chain.def (limit 28%)
  utilization: PASS, 51.8% of the 13923 um2 core from the synthesized netlist
  spares: PASS, 84 groups are 2.48% of the cell area, every row position within 17.0 um
  m6_bands: PASS, 9 full-width bands hold 502 of 1455 M6 tracks (34.5%)
  scan_shift: PASS, 19 chains ... in iqc_top.def
  slvt_share: PASS, 5.4% of 19270 cells are SLVT in iqc_top.def (limit 28%)
  channels: PASS, ... spine at y 103.1 9.99 um (limit 10 um)
  spares: PASS, 95 groups are 5.65% of the cell area, every row position within 16.4 um
  flat_timing: PASS, func slow setup 19.7 hold 19.7, func fast setup 175.6 hold 9.3,
    shift slow setup 4560.0 hold 19.7, shift fast setup 9532.1 hold 11.6 ps
  xprop: PASS, 64 registers read and control outputs known at 6039 edges after reset

Flat timing reads +19.7 ps at SS against the top's +22.4 ps and the
partition's +20.6 ps, so the paths across the partition's edge keep their
budgets. The worst hold flat, +9.3 ps at FF, equals the top's own worst in
its sign-off.

Not checked
-----------

- ``top-1200-3`` was not routed, so whether the valid registers' lag and the
  full lead would keep the spread within 41.7 ps is not known.
- The cause of the crowding forecast at the pin edges of column 2 is not
  known. The groups of violations with no net suggest fixed shapes at the
  partition's edge, which we have not traced.
