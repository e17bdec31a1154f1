Design review
=============

The plan was reviewed against the requirements before design work began. Each
finding was worked as a concrete case through the plan, and the plan was fixed
before the RTL was written. The table keeps every finding with its failing
case, its severity, the fix now in the specification, and the test or run that
covers it.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - The ratio ignored the image in the LTF channel estimate. With real
       training values, a gain error of 1.1 and a flat channel each tone gave
       0 or 2w, the mean was 4w/3 and the correction stopped near 9.5 dB. The
       five taps leave a factor m(k) of the sign products, down to -0.6.
     - serious
     - The ratio follows equation 19 of the thesis with complex STF values
       S(k) = sigma(k)(1 + j) and the image factor m(k), which the smoother
       computes with the same taps and holds (specification, Channel smoother
       and Ratio estimator).
     - Model study of gain and phase error; bench ``workload`` compares every
       chain's w with the model.
   * - O2
     - R (five periods summed) and H (two symbols summed) were on different
       scales. The corrected image was 1.5 times the uncorrected one.
     - serious
     - The common complex gain g carries the scale. The specification states
       the fixed-point scales of S and C.
     - Model study with no carrier offset; bench ``workload``.
   * - O3
     - Carrier offset rotated R against H by 33 degrees at 10 kHz, the direct
       term no longer cancelled, and the mean fell to 0.66w.
     - serious
     - g is fitted over the used tones in a first pass and enters the ratio.
       The model measures the residual over the offset range. LANES is chosen
       to meet the deadline with 10% margin.
     - Model carrier-offset sweep; a bench packet with carrier offset;
       ``coef_cycles`` goal.

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Synchronous reset never reached clock-gated units. The gates stayed
       closed through reset, ``peak_any`` left reset unknown, and a core reset
       between packets left the old peak map and mask.
     - serious
     - Each clock gate's enable is the unit's busy signal or the synchronized
       reset. The interface document states the least reset length.
     - Four-state simulation after reset; bench ``resets`` with a core reset
       between a jammed packet and a clean one.
   * - L2
     - Late or misplaced timing marks corrupted the estimate silently. A detect
       mark at period 5 puts LTF1 into the banks during the STF transform, and
       a mark one sample late rotates R against H.
     - serious
     - The sequencer accepts the LTF mark only 1,024 + 128j samples after the
       detect mark, aborts otherwise or after a timeout, changes no result on
       abort, and sets a sticky error flag.
     - Bench ``marks`` with marks late, early, twice, missing and one sample
       off.
   * - L3
     - The B0 floor gate needed a 21-input OR a lane, 27 gates at three lanes,
       against 20.
     - moderate
     - A0 keeps each lane's normalization shift in a named register until the
       tone is accumulated. B0 compares those bits with a constant, about five
       gates a lane.
     - B0 ECO run record with its gate count; a B0 bench packet with a
       deep-faded tone.
   * - L4
     - A core reset during a read cleared the read-data register, and
       ``csr_ack`` rose with zeros while the clear-on-read flags were lost.
     - moderate
     - The core read-data register has no reset and loads only on a read. The
       interface document states the outcome of a request across a core reset.
     - Bench ``resets`` with a core reset in mid-read.
   * - L5
     - A three-word read of the mask takes about 170 core cycles, so software
       could see a mask that never existed.
     - moderate
     - A read of word 0 loads the other words into a shadow.
     - Bench ``registers`` reading the mask and a peak map across an update.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The west canyon held the FFT and its hold buffers at 83% before the
       clock tree, under the M6 band, while the spine half sat at 19%.
     - serious
     - Only bank crossbars, pipeline registers and hold buffers stay in the
       west canyon. Twiddles, address generation and FFT control move to the
       spine half, and the M6 reservation becomes interleaved bands.
     - First placement's density and congestion map; floorplan check in CI.
   * - B2
     - The F0/F1 column drew 8.6 mA, fed along M5 under a 29 um band, and
       dropped 1.9% against a 1% share.
     - moderate
     - Interleaved bands keep M6 straps within a few um of every macro, with an
       M5 mesh over the macro columns. The drop is shared as 0.8% in the
       partition and 1.7% at the top, with bumps on a 40 um grid.
     - Static IR drop at both levels in sign-off.
   * - B3
     - The lane rule could pick one lane, which needs about 4,780 cycles
       against 4,480.
     - moderate
     - Cells are counted as placed, a lane overlaps tones, and LANES meets the
       deadline with 10% margin before it approaches 26,000 cells.
     - Ratio estimator cycle derivation; ``coef_cycles`` goal at the chosen
       LANES.

Found by the reference model
----------------------------

These were found after the plan was fixed, by the model study in the note
"Reference model" and the fixed-point work in the note "Ratio estimator
arithmetic". Only M2 changed the A0 design, by the gain window that case R1
below added. The others are open for the architecture.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A CW jammer between STF tones is cancelled by the five-period average
       (exactly at 0.2 and 0.4 tone spacings), so the detector never marks
       it, yet it leaks across the LTF transform into H over tens of tones. At
       SJR -10 dB and a random frequency the median rejection is 23 dB and the
       10th percentile 7.6 dB.
     - serious
     - None in A0, which keeps the detector on the STF tones as the
       requirements state. Leaving tones with ``|rho|`` above 0.5 out of the
       mean recovers 6 to 10 dB in the model. A detector on the LTF tones is
       the other candidate.
     - Model study ``offset`` and ``jammer``.
   * - M2
     - A carrier offset beyond 20 kHz leaks across the LTF tones. The median
       rejection is 33.7 dB at 50 kHz, 28.0 dB at 100 kHz and 8.4 dB at
       200 kHz, against 41.2 dB at 20 kHz.
     - moderate
     - The specification keeps full rejection within 20 kHz and takes the
       802.11 tolerance, 40 ppm between the ends, as the input range. The
       model gives the rejection over it, and the gain window of R1 keeps the
       previous coefficient for every packet from 75 to 180 kHz and from 200
       to 300 kHz. Full rejection beyond 20 kHz still needs a derotated
       training path and a frequency estimate at the ports.
     - Model study ``cfo``.
   * - M3
     - The ratio's denominator (conj(g) conj(S(-k)) - g m(k) S(k)) conj(H(-k))
       nears zero where m(k) = +-1 and the phase of g is near +-45 or +-135
       degrees. Those tones' ratios are noise, and the plain mean lets them
       dominate: such packets reached 33 to 39 dB against 45 to 68 dB.
     - moderate
     - None in A0, which keeps the per-tone reciprocal and the mean that the
       requirements state. The B0 floor on the denominator removes the worst
       tones. A weighted mean, sum N conj(D) / sum abs(D)^2, would remove the
       effect and most of the estimator's area.
     - Model study; ``deepfade`` case for B0.

Changes after the first layouts
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The first placed top missed by 500 ps and overflowed global routing
       by up to 674% at the vote, where the eight peak maps (768 bits) met in
       the middle of the spine and another 768 bits ran to the register file
       at the west edge.
     - serious
     - The top is distributed by column. The vote sums along the spine, and
       register reads return through one register a column. ``csr_ack``
       takes one more ``reg_clk`` edge.
     - Top placement record; top unit bench; bench ``registers``.
   * - P2
     - Scan ports on the west edge lay up to 650 um from the chains of the far
       columns, and missed the functional mode's half period by 430 ps.
     - moderate
     - The column chains' scan inputs sit on the south edge under their
       column and the outputs on the north edge over it. The top's own chains
       stay on the west edge.
     - Top placement record; scan shift check.

Second review
-------------

The second review worked cases through the A0 design and its reference
model.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 802.11 allows 20 ppm at each end. A station 26 ppm away at 6 GHz is
       156.25 kHz off, so the signal turns by half a cycle between LTF1 and
       LTF2, and their sum cancels, image and all. H is then noise, no tone
       is masked, no flag is raised, and the chain writes a random w (median
       2.5 dB of rejection in the model), which adds an image to the rest of
       the packet.
     - serious
     - The gain setup checks \|g\| = \|NG\| / DG, about 3.68 for any level and
       channel, against 3.0 to 4.5. Outside it the chain keeps its
       coefficient and raises ``status_gain_range``. The window never flags
       within the specification's ranges and flags 97% of packets at exactly
       156.25 kHz at SNR 30 dB. Two gaps stay open. Near 190 kHz \|g\| passes
       back through the window, and at exactly 156.25 kHz and SNR 15 dB 33%
       of packets escape.
     - Model studies ``range``, ``cancel`` and ``window``; ratio and chain unit
       benches; case ``offset``.
   * - R2
     - The core raises its acknowledge, and a core reset clears it before the
       port's synchronizer has seen it while ``csr_req`` is still high. After
       the reset the core sees a request with no acknowledge and performs it
       again: a second STATUS read clears flags, and a write of OVERRIDE_EN
       that the reset cleared is applied once more.
     - moderate
     - The core-side request synchronizer and the acknowledge stay out of the
       core reset, and the acknowledge falls only once the synchronized
       request is low. The reset only blocks new requests. A request
       acknowledged by the reset's first edge is never performed again.
     - Top unit bench; bench ``access``.
   * - R3
     - ``peak_any`` is a status result and stays high after a jammed packet,
       so B0's sticky any-peak flag, set from it and cleared by a STATUS read,
       sets itself again in the cycle after each read. Finding the new result
       takes a second flop, and B0 has one spare flop for the flag.
     - moderate
     - A0 has the one-cycle strobe ``peak_update`` in the register file, which
       loads STATUS[15:8] when new peak results arrive and never on an
       aborted packet. B0 sets its flag from the strobe and the new
       ``peak_any`` bits, set winning over clear, with one spare flop and
       eight spare gates.
     - Bench ``peaks`` with the B0 flag modelled from the strobe.
   * - R4
     - The plan's timeline copies the STF tones to S, reports the peak maps
       and broadcasts the mask about 1,000 samples into a packet, before its
       LTF mark. A packet that then aborts would already have changed what
       the abort rule says it keeps.
     - moderate
     - Already settled in the specification: the chain keeps the new map
       pending and commits ``peak_map`` and ``peak_any`` only with
       ``seq_ltf_start``, so the vote and the mask follow only accepted
       packets. S is scratch memory of the packet in progress, which only
       that packet's estimator reads.
     - Bench ``peaks`` (a false detect mark on a jammer that aborts) and
       ``marks``.

Speed grade at 1.2 GHz
----------------------

The grade's plan (implementation plan, Speed grade at 1.2 GHz) was reviewed
against the requirements, the grade's targets and the released design, for
what breaks when the same RTL runs at 833.3 ps.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - ``synth-5`` fills 51.80% of the partition's core (7,212.7 um2), 27.4 um2
       under the limit. A synthesis for 833.3 ps that upsizes the FFT's
       multipliers and the detector's squares by 2.5% in ``u_fft`` or 1.5% in
       ``u_ratio`` passes 52% on the same outline.
     - serious
     - The grade lays out A0's synthesized netlist and reaches the period in
       layout, by threshold swap at the same footprint, sizing and the
       clock's skew, with the utilization check run before the first layout.
     - ``checks/utilization.py`` on the grade's netlist (make
       ``grade-utilization``).
   * - G2
     - A first draft of the grade's limits planned 61,400 and 23,200 cells,
       which the fixed outlines cannot hold, so the size bar could never bind.
     - minor
     - The grade plans A0's 34,700 and 14,700 cells, since its RTL is A0's.
     - Sign-off ``size`` at ``iqc_chain_1200`` and ``iqc_top_1200``.
   * - G3
     - The top's drop would be computed with partitions of 1.12 GHz, 41.6 mW
       each. At 1.2 GHz each draws at least 44.5 mW plus the leakage of the
       added SLVT cells.
     - minor
     - The grade's top takes the grade partition's measured power from its
       sign-off report by a make rule (``flow/grade/partition_power.py``).
     - Sign-off ``ir`` at ``iqc_top_1200``.
   * - G4
     - No run drives the 7/8-cycle spacing that the decimators' 160 MS/s gives
       at 1.2 GHz. The locked bench drives one sample every seven cycles.
     - minor
     - A chain unit run streams whole packets at the 7/8 pattern against the
       model, and the workload power is stated as measured at 171 MS/s.
     - Chain unit bench, 7/8 runs (``tests/unit/chain.mk``).

Power-up fix
------------

The fix of the register port's power-up fault (interface, Resets) was worked
through against every order of the two resets that the interface allows,
and against sign-off, before its ECO.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - A core that holds off its first take until it has seen the port in
       reset cannot tell a power-up from a core reset alone with a request
       pending at the port. It would either take the power-up request or
       never perform the pending one, which the interface requires after a
       core reset.
     - serious
     - The port ANDs its request into the core with ``csr_req``, which the
       requester holds for a real request and keeps low from power-up.
     - Unit bench: power-up orders and the core reset cases.
   * - U2
     - Both resets together with the core reset at its least four cycles:
       the core samples the request about 9.8 ns after the assertion, while
       the port's first edge in reset can come up to 10 ns after it.
     - serious
     - The same AND, which is low from the assertion on because ``csr_req``
       is.
     - Unit bench: both resets together.
   * - U3
     - ``csr_req``'s input delay of 5 ns exceeds the core-period bound of the
       crossings, so its new path into the synchronizer misses by about
       4.2 ns.
     - serious
     - A bound of one ``reg_clk`` period on ``csr_req`` into ``core_clk``,
       with the port's assertion that ``csr_req`` changes only while
       ``core_req`` is low.
     - Sign-off ``slack`` and ``constrained`` at B0's and the grade's top.
   * - U4
     - That bound makes ``csr_req`` an asynchronous input of the core domain,
       and its crossing is unlisted.
     - minor
     - ``csr_req`` is listed as a synchronizer crossing gated by
       ``core_req``, and ``core_req``'s as gated by ``csr_req``.
     - Sign-off ``crossings``.
   * - U5
     - A requester that raises ``csr_req`` before the port's first reset
       lets the port's power-up request through the AND.
     - minor
     - The interface keeps ``csr_req`` low until the port has left its
       reset.
     - None in the benches: a rule for the requester.
