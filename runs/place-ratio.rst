Placement with the rebuilt ratio estimator
==========================================

The ratio estimator's RTL changed between ``place-5`` and ``place-6``: the
fetch unit no longer searches for the next tone, looks up its LTF index and
forms the mirror address in one cycle, and the lanes' products moved into a
new multiply-accumulate module. Nothing in the flow changed but the
equivalence job.

Synthesis and placement
-----------------------

The synthesis estimate now meets the clock. The netlist has 32,300 cells,
5,400 of them registers, with a cell area of 7,238.5 um2, and by the
synthesis tool's estimate of the layout it meets the 893 ps clock with 2 ps to
spare. SLVT cells are 11.1% of the total.

.. list-table::
   :header-rows: 1

   * - figure
     - synth-1, place-4
     - synth-2, place-6
   * - cells after synthesis
     - 36,637
     - 32,300
   * - ``u_ratio`` cells after synthesis
     - 19,838
     - 14,414
   * - synthesis estimate
     - -219 ps
     - +2 ps
   * - placed WNS, TNS
     - -17.9 ps, -55 ps
     - +31.6 ps, 0
   * - placed cells, cell area
     - 42,337, 6,318 um2
     - 35,261, 5,190 um2
   * - utilization after placement
     - 59.3%
     - 52.0%
   * - SLVT after placement
     - 13.1%
     - 12.1%

The worst placed endpoints are now ``u_smoother.total_i`` (+31.6 ps), the FFT
crossbar's write words (+32.8 ps) and the compensator's partial products
(+33.2 ps). The ratio estimator's worst is +35.9 ps. The floorplan check
passes, with four chains of 1,371 flops and 84 spare groups at 2.6% of the
cell area.

The synthesized area, 7,238 um2 with the SRAMs, is 46.7% of the die that the
first synthesis set. We keep the die until RTL freeze, when the plan sizes it
again.

Equivalence
-----------

On the new netlist the equivalence job stopped without an answer::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers
  was found; name the reset, which may be core_rst_n=0

Without a reset the checker lets the placed netlist start in states that the
RTL never reaches. The job now holds ``core_rst_n`` at 0 for 8 clocks first,
which covers the two synchronizer stages and the controller's reset register,
and the proof passes in 1 min 51 s::

  Verdict: EQUIVALENT (exit 0): ... the run starts from a reset, 8 ticks of
  core_clk: core_rst_n=0

Later RTL
---------

The ratio estimator changed once more before the end of this round
(``synth-3``: 30,995 cells, 7,134 um2, SLVT 6.3%). The same flow placed it at
+32.6 ps with no failing endpoint (``place-7``), 51.2% utilization and 8.2%
SLVT, and the proof passed again. The scan output buffers are now placed at
the last flop of their chain before legalization, where they had been left to
the legalizer.

Not checked
-----------

Hold and clock skew wait for the clock tree, and routing for its stage.
