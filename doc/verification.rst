Top-level verification
======================

The top-level testbench ``iqc_tb`` (``tb/iqc_tb.sv`` with the package
``tb/iqc_tb_pkg.sv``) drives ``iqc_top`` as ``dut`` through its ports only. We
wrote it from the specification and the interface document, without the RTL,
and it takes its expected training results from the vectors of the reference
model in ``tests/cases``. Each run is chosen by ``+test=NAME``, random runs take
``+seed=N``, and ``+period_ns=X`` sets the ``core_clk`` period (0.8929 ns by
default). ``reg_clk`` runs at 10 ns with a phase unrelated to ``core_clk``. A
run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and a non-zero exit, and a
watchdog ends a run that hangs.

How the bench checks
--------------------

The bench drives every input at a falling edge and samples every output at a
rising edge, so that no check depends on the order of processes within an edge.

Samples. One sample every seven cycles is taken from a case's ``stim.hex``
(marks included) and, after the case or outside one, from a random source in
which a quarter of the components are at or next to full scale. Cycles without
``rx_valid`` carry random ``rx_data``. A monitor follows each sample from
``rx_data`` to ``corrected_data`` and checks it on every cycle:

- every corrected sample comes out exactly 7 cycles after it went in, in order,
  and no ``corrected_valid`` comes without a sample
- the sample equals z = r - w conj(r) of the specification, bit for bit, with
  the coefficient in effect
- ``corrected_data`` holds between valid samples
- ``corrected_valid`` and ``corrected_data`` are 0 from the second edge of a
  core reset, and samples at edges 0 to 7 after the release are dropped while
  the one at edge 8 is corrected

Coefficient in effect. The bench keeps, per chain, the set of coefficients
that may be in effect. It is exact after a reset and after each register
write, and holds the model's w after a packet. During a change the samples may use the old or the
new set, the first sample that only the new set explains marks the switch,
and from the deadline on only the new set is allowed. A read of ESTIMATE must
then give a coefficient that the samples allow. An override write may apply
from its request and must apply to every sample that enters from its
acknowledge on. A packet's estimate may apply from the sample after the last
LTF sample and must apply 4,480 cycles after it.

Timing marks. A model of the sequencer follows the marks on chain 0's valid
samples, as the specification states them: a detect mark starts or restarts a
packet, an LTF mark is accepted on samples 1,024 + 128j (j = 0 to 4), any other
LTF mark or none by sample 1,536 aborts, marks are ignored from an accepted
LTF mark until the estimate is done, and all marks are ignored with CONTROL
bit 0 low. It takes the estimate to be done at the deadline, 4,480 cycles
after the last LTF sample. A mark later than 2,304 cycles after that sample
and before the deadline fails the run, because its outcome would depend on
the estimator's latency. Each packet outcome is matched with the next record
of ``expect.hex``, and the record's abort flag must agree.

Results of a packet. The bench reads them over the register port while the
stream runs:

- at a detect mark: DONE is 0
- 40 cycles after an accepted LTF mark: every peak map, the mask and peak_any
  against the record, and the record's mask against the bench's own vote of its
  peak maps
- after the last LTF sample: STATUS is polled until DONE is 0xff, which must
  happen within the deadline, then the no-tone flags, ESTIMATE and TONES of
  every chain
- after an abort: the error flag, DONE still 0, and ESTIMATE, TONES and the peak
  maps unchanged as far as time allows before the next packet

Register port. The driver keeps the four-phase handshake and waits out a core
reset before it counts a time-out (40 ``reg_clk`` cycles). A monitor checks on
every ``reg_clk`` edge that ``csr_ack`` rises only with ``csr_req`` high and
never after the core has been in reset for four ``reg_clk`` edges, that
``csr_rdata`` changes only during a read, and that both are 0 during a port
reset. STATUS reads collect the sticky flags, so that a clearing read loses
nothing that a later check needs.

Comparison rules
----------------

.. list-table::
   :header-rows: 1

   * - value
     - rule
   * - corrected samples
     - exact, against the coefficient in effect
   * - ESTIMATE
     - equal to the model value, bit for bit
   * - coefficient in effect after a packet
     - equal to the ESTIMATE that is read
   * - TONES, peak maps, mask, STATUS flags
     - exact
   * - register values
     - exact in all bits, with the bits of CONTROL outside 0 and [7:4] and of
       OVERRIDE_EN outside 0 reading 0

Runs
----

The runs are listed in the design description. The times are wall-clock
seconds of the Verilator build, measured with other jobs on the machine.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - review
     - time
   * - ``+test=workload``
     - all of ``tests/cases/workload`` (four packets with gaps, eight
       imbalances, multipath, carrier offsets from -20 to +20 kHz, a jammer
       on every chain, false peaks at -10 dBFS), every sample and result,
       and the figures
     - O1, O2, O3
     - 6.1
   * - ``+test=resets``
     - core reset in mid-traffic and mid-packet with a detect mark on edge 7
       (dropped), one with a sample and detect mark on edge 8 (taken), a
       request as the core reset ends, a write pending through a core reset,
       30 core resets swept over a read or write, six port resets swept over a
       write with a read at the third edge after the release, and a core reset
       between a jammed packet and a clean one
     - L1, L4
     - 3.1
   * - ``+test=registers``
     - ID and reset values, four patterns in every read-write register, writes
       to every read-only register and to a spread of unmapped addresses,
       unmapped reads, vote threshold 0, back-to-back requests to one
       address, marks with estimation disabled, and 48 STATUS reads around a
       timing-mark error so that the error meets the clearing read in every
       relative cycle
     - L4
     - 3.8
   * - ``+test=override``
     - per-chain override values, 60 random writes of OVERRIDE and
       OVERRIDE_EN while streaming (full-scale coefficients reach both
       saturation limits), then the ``short`` packet with half of the chains
       on override, detect and LTF marks during LTF accumulation and early in
       the estimate, the switch back to the estimate, and the same packet at
       vote threshold 0, where no tone is used and ESTIMATE and TONES keep
       their values
     - L2
     - 2.7
   * - ``+test=jammer``
     - all of ``tests/cases/jammer``, the shadow of the mask and of a peak map
       read across a packet's update, and vote thresholds 0 to 9 on the last
       peak maps
     - L5
     - 4.3
   * - ``+test=marks``
     - all of ``tests/cases/marks``: detect at periods 0 to 4, a restart, LTF
       marks one sample late, off the grid, past the time-out, missing, a period
       early and twice
     - L2
     - 10.8
   * - ``+test=deepfade``
     - ``tests/cases/deepfade``, chain 3 with two STF tones at about 1 LSB,
       against the A0 estimate of the model
     - L3
     - 1.6

The requirements' sample latency (8 cycles), the coefficient deadline (4,480
cycles) and the stream rate are checked in every run that streams, and the
workload run reports them as figures. The resets run covers the requirement
to test each reset alone, in mid-traffic, with an access in the first cycle
after it ends.

Figures
-------

The workload run prints three lines for the sign-off goals.

.. list-table::
   :header-rows: 1

   * - line
     - measured as
     - limit
   * - ``FIGURE cycles_per_sample``
     - cycles from the first to the last corrected sample of the run over the
       samples out less one, worst chain
     - 7.0
   * - ``FIGURE latency_cycles``
     - cycles from a sample's edge on ``rx_data`` to its edge on
       ``corrected_data``, worst sample
     - 8
   * - ``FIGURE coef_cycles``
     - cycles from the last LTF sample on ``rx_data`` to the first sample that
       only the new coefficient explains, worst chain and packet
     - 4,480

Because samples come every seven cycles, ``coef_cycles`` is a multiple of 7 and
overstates the write by at most six cycles. Chains whose new estimate equals
the old one are left out of it.

Decisions where the documents are silent
----------------------------------------

- Bits of CONTROL and OVERRIDE_EN outside their fields read 0, and
  ``corrected_data`` is 0 during a core reset, as the top's section of the
  specification states.
- An LTF mark with no packet in training is ignored and sets no flag, as the
  model and the top's section of the specification decide.
- The mask is taken to follow a CONTROL write at once, as the top's section
  states, and it is read only after the write's acknowledge.
- A detect mark on sample 1,537 is treated as a new packet after the
  time-out. The model instead restarts the packet there. No vector has such a
  mark.
- ``scan_out`` is not checked, because scan stitching changes it in the
  netlists.

Running
-------

``make -f tests/bench.mk bench`` builds the bench in Verilator (about seven
minutes) and runs every run of the design description, printing each run's
last line and time. It fails when a run lacks ``BENCH PASS``.
``make -f tools/sim.mk bench-four-state`` runs the same bench in the four-state
simulator.

Each check was seen to fail. On the real RTL, the DET_THRESHOLD reset value
before it was changed to 0x400, and a bench fault that cut the LTF of the
override run's packet, failed the reset-value, estimate and sample checks. On a
stand-in top with faults: a latency of 6, an estimate 3 LSB off, the estimate
written after the deadline, output data not held, a sample taken at edge 7,
no error on abort, shadow reads that return the live word, peak maps that
survive a core reset, a stale acknowledge after a core reset that shifts read
data by one request, a flag cleared in the cycle after the read that captured
it, a mask that ignores a threshold write, and a detect mark taken during an
estimate.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - Verilator
     - four-state
   * - workload
     - pass, cycles_per_sample 7.000, latency_cycles 7, coef_cycles 3,899
     - bench passes, RTL assertions fail at power-up
   * - resets, registers, override, jammer, marks, deepfade
     - pass
     - bench passes, RTL assertions fail at power-up

Every estimate of every packet equals the model's. The comparison was at
first allowed 2 LSB per component, and a mutant that flips the last bit of a
product in the estimator's multiply-accumulate survived it, so the estimate is
now compared bit for bit. Together the Verilator runs take 32 seconds. In the four-state
runs, assertions in the averager, the chain controller, the ratio estimator,
the reciprocal and the top column fail on the first five ``core_clk`` edges,
while the reset has not yet reached them, and the simulator then exits with
an error although the bench passes.

Gaps
----

- No vector has a packet without a usable tone or a mark inside a packet's
  estimate. The override run makes both from the ``short`` packet, for one
  packet each.
- Estimation is never disabled during a whole packet, only around single
  marks.
- The bench cannot tell whether the clearing STATUS read of the sweep hit the
  exact cycle of the error. It relies on 48 offsets spread over the
  request's crossing.
- Multi-word reads are checked for a shadow across one update each of the mask
  and one peak map.
- ``scan_en`` and ``scan_mode`` stay 0, so the scan paths and the bypass of the
  reset synchronizers are left to the scan shift check.
