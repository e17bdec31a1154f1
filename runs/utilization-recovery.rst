Partition utilization after freeze
==================================

The partition's utilization check (``checks/utilization.py``, cells and
SRAMs of the synthesized netlist by their LEF sizes over the 13,923 um2
core) read 51.9% at RTL freeze (``synth-4``, commit f122713) and 52.3% on
the netlist of ``finish-7``, against the specification's 52%. We synthesized
the freeze RTL again with today's script to compare the two unit by unit, and
once more with the ratio lanes and the fetch kept as modules of their own, so
that the cells of the ratio estimator could be told apart (the flow's netlist
keeps only the estimator as a whole, and names its lane registers alone).

Where the area went
-------------------

.. list-table:: cell area by unit, um2 by LEF size (cells)
   :header-rows: 1

   * - unit
     - freeze, ``synth-4``
     - ``finish-7``
     - ``synth-5``
   * - ``u_ratio``
     - 1,877.1 (13,421)
     - 1,918.3 (13,746)
     - 1,858.7 (13,139)
   * - ``u_fft``
     - 1,085.3 (7,403)
     - 1,090.3 (7,454)
     - 1,084.4 (7,390)
   * - ``u_compensator``
     - 455.0 (3,291)
     - 459.6 (3,402)
     - 455.3 (3,359)
   * - ``u_smoother``
     - 398.9 (2,801)
     - 399.6 (2,828)
     - 399.7 (2,826)
   * - ``u_detector``
     - 267.6 (1,886)
     - 268.0 (1,897)
     - 267.1 (1,880)
   * - ``u_ctrl``
     - 87.0 (594)
     - 87.2 (597)
     - 87.3 (597)
   * - ``u_averager``
     - 77.6 (535)
     - 78.0 (538)
     - 76.9 (532)
   * - partition level (port registers, gates)
     - 114.2 (787)
     - 114.1 (785)
     - 113.9 (783)
   * - SRAMs
     - 2,869.2
     - 2,869.2
     - 2,869.2
   * - total, utilization
     - 7,231.8, 51.94%
     - 7,284.2, 52.32%
     - 7,212.7, 51.80%

.. list-table:: inside the ratio estimator, um2 by the Liberty views, with lanes and fetch kept
   :header-rows: 1

   * - part
     - freeze
     - ``finish-7`` RTL
     - ``synth-5`` RTL
   * - lane 0
     - 613.0
     - 623.0
     - 591.9
   * - lane 1
     - 615.6
     - 625.2
     - 595.5
   * - fetch
     - 304.4
     - 305.1
     - 303.1
   * - control, gain window, shared terms
     - 358.6
     - 371.9
     - 374.5

Of the 52.4 um2 gained after freeze, the lanes took 19.6 um2: the B0 hooks
keep ``norm_shift`` (seven registers a lane, with the adder and the
registers of ``norm_early`` in front) and the enable nets, which synthesis
had swept before. The estimator's control took 13.3 um2 for the gain window
of review case R1 (twelve registers and the window test). The other
10 um2 lie in the FFT and the compensator, whose logic did not change: a
change of the text draws the cells anew, which moves a unit by about 1% either
way.

What was recovered
------------------

- Each lane's tone buffer has six write enables (``load_r_re``, ``load_r_im``,
  ``load_r_sum``, ``load_p``, ``load_hm``, ``load_a``), and each of its 213
  bits had a load multiplexer. Each enable now drives a clock gate of its
  own, opened by ``scan_en`` as the units' gates are. This took about 30 um2 from
  each lane, for twelve clock gates.
- The FFT crossbar's bank row and write-data registers (220 bits) lost their
  reset. They reach a memory only with its chip enable, which keeps its
  reset, and they are loaded from hits that are reset themselves, so they are
  0 from the second edge of a reset. Synthesis had folded most of that reset
  into the hits, so this gave 4.7 um2.
- The B0 hooks stay as they were.

The check now reads 51.80% (7,212.7 um2) on the synthesis of commit
dedfd01, ``synth-5``, 0.2 points under the limit.

Layout and timing
-----------------

``finish-8`` is the partition laid out by the flow on ``synth-5``: 36,506
cells placed (5,331.9 um2), against 36,655 in ``finish-7``, setup +38.1 ps and
hold +12.0 ps in the finish stage's own report (+22.4 and +12.5 for
``finish-7``). The ratio unit bench passed its 297 checks and the sign-off
bench its 14 items with the same workload figures. In release 1.0
(``runs/release-1.0.rst``) the partition ended SIGNOFF PASS with +47.1 ps
of setup at SS (``finish-7``: +34.0 ps) and +11.7 ps of hold at FF (+12.4),
41.5 mW on the workload and 0.44% of static drop, and its B0 with +34.3 ps
and +11.7 ps.
