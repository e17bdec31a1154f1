First synthesis of the chain partition
======================================

The first synthesis of ``iqc_chain`` ran on the complete RTL, with the ratio
estimator at two lanes, at SS with the functional clock of 892.9 ps and the
port budgets of the plan. The partition's units were kept as modules.

Result
------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - registers
     - architecture estimate (cells)
   * - ``u_ratio``
     - 19,838
     - 2,846
     - 3,419
     - 5,000 to 7,000
   * - ``u_fft``
     - 7,237
     - 1,078
     - 1,361
     - 9,000
   * - ``u_compensator``
     - 3,058
     - 440
     - 327
     - 3,500
   * - ``u_smoother``
     - 2,776
     - 394
     - 595
     - 1,800
   * - ``u_detector``
     - 1,820
     - 261
     - 379
     - 1,500
   * - ``u_ctrl``
     - 593
     - 87
     - 179
     - 1,500 with the rest
   * - ``u_averager``
     - 525
     - 76
     - 141
     - 1,000
   * - partition level (port registers, gates, SRAMs)
     - 790
     - 2,866
     - 265
     -
   * - total
     - 36,637
     - 8,049
     - 6,666
     - 26,000

The total includes the seven SRAMs (2,869 um2), five clock gates and the two
reset synchronizer flops. Of the cells, 73% are RVT, 15% LVT and 12% SLVT,
under the 28% limit on SLVT. The synthesis took 75 s on 8 threads.

The total lies within the 1.5 times the planned 34,700 cells that the
sign-off size check allows, but 40% over the requirements' 26,000. The ratio
estimator is 3,419 registers and almost 20,000 cells, three times its
estimate, and is where the lane count or the lane's structure has to give.

The plan sizes the partition from this run: 8,049 um2 at 52% gives a die of
159.408 x 97.2 um.

Timing
------

The synthesis estimate missed the clock. The netlist has 36,637 cells, 6,666
of them registers, with a cell area of 8,049.2 um2, and by the synthesis
tool's estimate of the layout it misses the 893 ps clock by 219 ps. Where one
path is out of reach, synthesis relaxes its aim for the whole clock, so the
other paths may miss by as much as the worst.

Once the clock is out of reach, every path is built to the slower aim, so the
worst path of the report (``u_detector`` power sum) is not the cause. We
synthesized the units alone under the same clock: each met it, the ratio
estimator by 1 ps, the FFT by 1 ps, the detector by 3 ps, the smoother and
compensator by 0 ps. The partition with the ratio estimator as a black box met
it by 5 ps, and with the FFT or the detector as a black box it still missed.
The ratio estimator's paths grow with the wires of the larger die, and they
set the miss.

Placement with timing repair then closed most of it (``place-1`` and later
runs). The paths that remain, by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - path
     - placed slack
     - remedy
   * - ``u_ratio.u_fetch``
     - ``pointer`` through the search for the next used tone (96 tones), the
       LTF_OF_STF table lookup and 415 less the index, to ``c_addr``; about
       35 cells
     - -18 ps (``place-4``), -46 ps in the worst run
     - register the issued tone before the table lookup and the mirror
       subtraction, or look up the LTF index one cycle ahead
   * - ``u_ratio.u_fetch``
     - ``pointer`` to ``pointer`` through the same search
     - -17 ps in ``place-3``
     - as above
   * - ``u_ratio`` lanes
     - ``u_dot.result`` into ``sum_power``, and ``gain_mode`` into the lane
       sums, worst by the synthesis estimate
     - met after placement
     -
   * - ``u_detector``
     - ``square_i`` into ``power``
     - -10 ps in ``place-3``, met in ``place-4``
     - split the 32-bit sum if it stays close
   * - ``u_fft.u_butterfly``, ``u_compensator``
     - multiplier halves into their product registers
     - -2 ps (``place-4``)
     - none yet

The fetch path was rebuilt in the RTL afterwards, and the next synthesis met
the clock (``place-ratio.rst``).

Not checked
-----------

The netlist was not simulated here. Its equivalence with the RTL was proved
after placement (``place-2``). The synthesis estimate and the placed timing
disagree by more than 200 ps on this partition, so we judge timing at
placement only.
