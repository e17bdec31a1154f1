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

A second build of the same bench, the probe build, also watches a few nets
inside the top that the specification names (``u_regfile.peak_update``,
``status_read_clear``, ``peak_any`` and ``core_ack``). The sign-off command
builds the bench without them, because its benches stay outside ``dut`` and a
netlist need not keep these names, so the runs that use them are listed in
``tests/bench.mk`` and not in the design description.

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
  happen within the deadline, then the no-estimate flags, ESTIMATE and TONES
  of every chain. A chain whose record has its gain-window flag must keep
  ESTIMATE, TONES bits [6:0] and its coefficient, and read 1 in TONES bit 8
  and in its no-estimate flag, and every other chain reads 0 in both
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

The runs are listed in the design description. The times are the wall-clock
seconds that Verilator reported for each run in the bench check of the
partition's mutant run in the record "Mutant survivors of both levels", with
other jobs on the machine. Together the 11 runs took 34.0 seconds.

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
     - 4.8
   * - ``+test=resets``
     - core reset in mid-traffic and mid-packet with a detect mark on edge 7
       (dropped), one with a sample and detect mark on edge 8 (taken), a
       request as the core reset ends, a write pending through a core reset,
       30 core resets swept over a read or write, six port resets swept over a
       write with a read at the third edge after the release, and a core reset
       between a jammed packet and a clean one
     - L1, L4
     - 2.9
   * - ``+test=registers``
     - ID and reset values, four patterns in every read-write register, writes
       to every read-only register and to a spread of unmapped addresses,
       unmapped reads, vote threshold 0, back-to-back requests to one
       address, marks with estimation disabled, and 48 STATUS reads around a
       timing-mark error so that the error meets the clearing read in every
       relative cycle
     - L4
     - 2.6
   * - ``+test=override``
     - per-chain override values, 60 random writes of OVERRIDE and
       OVERRIDE_EN while streaming (full-scale coefficients reach both
       saturation limits), then the ``short`` packet with half of the chains
       on override, detect and LTF marks during LTF accumulation and early in
       the estimate, the switch back to the estimate, and the same packet at
       vote threshold 0, where no tone is used and ESTIMATE and TONES keep
       their values
     - L2
     - 2.0
   * - ``+test=jammer``
     - all of ``tests/cases/jammer``, the shadow of the mask and of a peak map
       read across a packet's update, and vote thresholds 0 to 9 on the last
       peak maps, then ``tests/cases/edge``, one packet with CW jammers at STF
       tones 91 to 94 and 52 on every chain, whose mask makes tone 95 the last
       used tone of the gain pass and hands it to lane 1 alone as the scan
       ends
     - L5
     - 4.8
   * - ``+test=marks``
     - all of ``tests/cases/marks``: detect at periods 0 to 4, a restart, LTF
       marks one sample late, off the grid, past the time-out, missing, a period
       early and twice
     - L2
     - 7.9
   * - ``+test=deepfade``
     - ``tests/cases/deepfade``, chain 3 with two STF tones at about 1 LSB,
       against the A0 estimate of the model
     - L3
     - 0.8
   * - ``+test=offset``
     - all of ``tests/cases/offset``: no offset, 156.25 kHz (seven chains
       refuse their estimate for the gain range, chain 6 does not), +20 and
       -20 kHz, and -230 kHz (all eight refuse). A refusing chain keeps
       ESTIMATE, TONES bits [6:0] and the coefficient in effect, reads 1 in
       TONES bit 8 and in its no-estimate flag, and every corrected sample is
       checked with the kept coefficient
     - R1
     - 4.3
   * - ``+test=peaks``
     - a jammed packet of ``tests/cases/jammer``, two STATUS reads after it
       with no packet between them, then a false detect mark on a CW jammer
       alone at STF tone 20 with no LTF mark, which aborts at sample 1,536:
       the error flag is set and STATUS peak_any, the mask, every PEAK(c),
       ESTIMATE(c), TONES(c) and the coefficient in effect stay. With the
       probes, ``peak_update`` comes once, at edge k + 8 of the accepted LTF
       mark with the new ``peak_any`` at the register file, none comes for the
       aborted packet, and the B0 flag of the top's section, modelled from
       the strobe and ``status_read_clear``, reads 1 then 0
     - R3, R4
     - 1.7
   * - ``+test=access``
     - core resets swept over a request in steps of two ``core_clk`` cycles
       from C1 to C49 after the edge R0 that takes it: 25 reads of
       DET_THRESHOLD and OVERRIDE(5) holding other values, 10 STATUS reads
       with the error flag set before the reset and again after it, and 25
       writes of OVERRIDE_EN(2). A request that the core acknowledged by the
       reset's first edge A must return the data from before the reset and
       not be performed again (the write is lost, the later error flag stays),
       and one cut off before must return the reset value or apply after the
       reset. Then four writes whose ``csr_ack`` was up before the reset with
       ``csr_req`` held into it, and 13 reads and writes raised from 24
       cycles before to 24 after the end of a core reset. With the probes,
       the acknowledge edge C13 is checked against ``u_regfile.core_ack``
     - R2
     - 1.0
   * - ``+test=weak``
     - ``tests/cases/weak``, one packet over multipath channels at -30 to
       -45 dBFS. The largest channel magnitude of chains 0 and 3 to 6 lies
       between 32 and 63 LSB (the model's normalization shift of 9), reached
       only by Q parts on chains 3, 4 and 6 and only by I parts on chain 5,
       and on chains 5 and 6 tone 95 stays below 32. Chain 0, which the
       partition's bench watches, runs at -39 dBFS. The
       gain sums of chains 5 to 7 are small enough for their last bit to
       reach the normalized gain
     -
     - 1.1

The requirements' sample latency (8 cycles), the coefficient deadline (4,480
cycles) and the stream rate are checked in every run that streams, and the
workload run reports them as figures. The resets run covers the requirement
to test each reset alone, in mid-traffic, with an access in the first cycle
after it ends, and the access run times core resets against the acknowledge.

The access run predicts the core's edges from the top's section of the
specification and not from the RTL. The port takes a request at the first
``reg_clk`` edge with ``csr_req`` high (R0), C1 is the next ``core_clk``
edge, and the core acknowledges at C13. A reset asserted after C(n) is first
sampled at A = C(n + 1), so the core has acknowledged by A from n = 12 on.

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
- The weak run lies below the level range of the specification, where the
  rejection is not promised but the estimate must still equal the model's bit
  for bit.

Running
-------

``make -f tests/bench.mk bench`` builds the bench in Verilator (about 80
seconds with four jobs) and runs every run of the design description, printing
each run's last line and time. It fails when a run lacks ``BENCH PASS``.
``make -f tests/bench.mk bench-probes`` builds the probe build beside it and
runs ``+test=peaks +probes`` and ``+test=access +probes``. A run given
``+probes`` fails in a bench built without them. ``make -f tools/sim.mk
bench-four-state`` runs the bench of the design description in the four-state
simulator.

Every run has a process of its own, and one process performs every register
access for the others. Verilator otherwise inlined every run and every access
into one function of about 130,000 lines, which took over 20 minutes to
compile with other jobs on the machine.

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

The offset, peaks and access runs were seen to fail on changed copies of the
RTL of commit b46c634, built outside the repository with the change selected
at run time, and on the RTL before it:

- the RTL before the gain window and the reset rework (commit ba813e7): the
  offset run on every chain of the 156.25 kHz packet, and the access run on
  the reads that returned the reset value, the STATUS reads performed again
  after the reset and the writes of OVERRIDE_EN(2) applied again, from C13 on;
- ``core_ack`` cleared by the core reset: the access run, and with the probes
  its acknowledge edge, while the resets and registers runs pass;
- ``peak_update`` also on an abort: the peaks run with the probes only,
  because the STATUS field then loads the unchanged ``peak_any``;
- ``peak_update`` one edge late, and never: the register file's assertion,
  and with the RTL assertions off the peaks run, the late one with the
  probes only;
- the chain committing its pending map on an abort: the register file's
  assertion, and with the assertions off the peaks run on the mask and the
  peak maps (the marks run passes, as its aborted packets have no peaks);
- TONES bit 8 never set, a refused estimate written, and the no-estimate flag
  without the gain range: the offset run.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - Verilator
     - four-state
   * - workload
     - pass, cycles_per_sample 7.000, latency_cycles 7, coef_cycles 3,899
     - pass
   * - resets, registers, override, jammer, marks, deepfade, offset, peaks,
       access, weak
     - pass
     - pass
   * - peaks and access with the probes
     - pass
     - not run

Every estimate of every packet equals the model's. The comparison was at
first allowed 2 LSB per component, and a mutant that flips the last bit of a
product in the estimator's multiply-accumulate survived it, so the estimate is
now compared bit for bit. The rows are of ``make -f tests/bench.mk bench``,
``bench-probes`` and ``make -f tools/sim.mk bench-four-state`` on the RTL of
commit 06d303e with this bench, the jammer run with the packet ``edge``. With
other jobs on the machine (load average 6 to 19) the Verilator runs took
44.5 and 39.4 seconds together in two passes, and 34.0 seconds in the
sign-off command's bench check, against the 40 seconds that the command asks
of all runs together. The ``edge`` packet adds about 1.2 seconds to the jammer
run. The probe runs took 2.2 seconds, and the four-state runs 66 seconds with
their build. The four-state workload run prints the same three figures. The
RTL assertions that used to fire in the four-state runs at power-up wait for
a first reset, and every four-state run exits without error.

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
- The strobe, the B0 flag model and the acknowledge edge are checked only in
  the probe build, which the sign-off command does not run. Without the
  probes a second ``peak_update`` or one on an abort goes unseen, because
  the STATUS field then loads the value it already holds.
- The aborted packets of the marks run have no peaks, so only the peaks run
  shows a pending map that an abort must not commit, and only it reads the
  mask after an abort.
- The STATUS reads of the access run show a request performed again after
  the reset only when that happens after the new error flag, at about edge 17
  after the release. A repeat at edges 8 to 16 shows only in the read data.
- The specification bounds the estimator's cycles but does not fix them, so a
  change that moves ``status_done`` by a cycle or two is seen only where it
  also changes a result.
- The chain's own reset release (samples from chain edge 3) is hidden behind
  the top's input registers, which are in reset until top edge 8. Only the
  chain unit bench checks it.
- A gain pass whose last used tone goes to lane 1 alone occurs only in the
  packet ``edge``, with one mask.
- Every run starts with both resets falling together at 0.1 ns and held for
  eight ``reg_clk`` edges, so the port has been reset before the core leaves
  reset, and the bench never meets the power-up orders that A0 gets wrong. Only the top unit bench covers them (the top level note, Unit
  bench), and for A0 it shows the fault.

Sample spacing of the 1.2 GHz grade
-----------------------------------

At 1.2 GHz the decimators deliver 160 MS/s with 7 or 8 core cycles between
valid samples in turn, 15 cycles for two. The specification accepts any
spacing of 7 cycles or more, but this bench drives exactly 7, so the chain
unit bench covers the pattern. The runs of ``CHAIN_SPACED_RUNS`` in
``tests/unit/chain.mk`` give it ``+gaps=7,8`` or ``+gaps=8,7`` and stream all
of ``tests/cases/workload`` through each of the eight chains, and ``jammer``,
``offset``, ``marks`` and ``edge`` through one or two chains, with each
sequencer command one cycle after its marked sample. Each run compares every
packet's committed peak map, ``peak_any``, estimate, tones used and status
strobes with the model, and every corrected sample with z = r - w conj(r) bit
for bit at exactly 4 cycles from the chain's ``rx_data`` to its
``corrected_data``. For each packet it prints the cycles from the last LTF
sample to the edge from which the new coefficient is in effect, and it fails
above 4,480.

All 14 runs pass, with a latency of 4 cycles on every sample and the
coefficient in effect 3,805 to 3,894 cycles after the last LTF sample, as at
seven cycles a sample. The model's self-test shows that no case's outcomes
change with the spacing: the only window that the model counts in cycles is
the one in which the sequencer ignores marks, and no case has a mark inside
it. The top's sequencer, vote and register port are not run at this spacing,
because the top-level bench is locked at seven cycles.

Mutants
-------

The last whole sign-off runs of both levels left 13 survivors, which the run
record "Mutant survivors of both levels" analyses one by one. Survivor 91 of
the top's draw, ``gain_previous`` of lane 1 inverted when it holds, ends the
gain pass before the power term of the last used tone is added, when lane 1
takes that tone alone as the scan of the tones ends. The packet ``edge`` of
the jammer run has such a mask (STF tones 91 to 94 and 52 jammed) and catches
it, on chain 0's estimate and its corrected samples. The other twelve change
nothing at the ports, and no test is added for them. With this bench the
sign-off command's mutant check catches 26 of 30 mutants and 18 of 20 in
control logic on the partition, and 26 of 30 and 19 of 20 on the top.

We made every survivor by hand in a copy of the RTL outside the repository,
in the instance of the sign-off's draw and selected at run time, and ran all
11 runs with a trace of the top's outputs. The twelve passed every run with
traces equal to those of the unchanged RTL, and survivor 91 failed the jammer
run alone. The sign-off's own mutant netlist of the top, built with this
bench, fails the jammer run with ``+signoff_mutant=91`` and passes it with no
mutant selected.

Earlier draws of the top left survivors in the fetch's channel magnitude
(bit 5 of the OR stuck at 0) and in a partial-product XOR of the lane's
multiplier, and the weak run catches both.

Revision B0
-----------

The B0 bench is this bench with ``eco/b0/tb.patch`` applied, and it runs the
B0 RTL (``rtl/`` with ``eco/b0/rtl.patch`` and then the power-up fix of
``eco/powerup/rtl.patch``) against cases that the reference model writes with
the B0 floor of the ratio estimator. ``make b0-sources``
builds all three under ``build/b0`` (``eco/b0/b0.mk``), and the design
descriptions ``designs/iqc_top-b0.json`` and ``designs/iqc_chain-b0.json``
name them. The A0 sources, cases and descriptions stay as they are.

The patch changes the bench in four ways:

- It reads its cases from ``build/b0/tests/cases``, the output of
  ``python3 model/gen_cases.py --revision b0``. The make rule points the
  path at the B0 folder of another ``BUILD``.
- STATUS bit 25 is the sticky peak flag. Every STATUS read compares it with a
  model that the bench keeps from the ports: an accepted LTF mark sets the
  flag at edge k + 8 when the packet's record has a peak, a STATUS read
  clears it, the set winning, and a core reset clears it. A read whose
  request and acknowledge enclose a set or a core reset may return either
  value. This model replaces the check that bit 25 reads 0, and it stands
  beside the probe build's model, which follows the register file's nets.
- The peaks run reads the flag as 1 and then 0 after the jammed packet, and
  0 after the aborted training. The resets run leaves STATUS unread between
  the jammed packet and the core reset, so that only the reset can clear the
  flag before the next read.
- The run ``+test=floor`` plays the B0 case ``floor``.

The case ``floor`` is one packet at +13.6 kHz, which turns g to about -45
degrees. Chain 0 has the two-notch channel of ``deepfade`` with its zeros at
STF tones 30 and 65, at 45 dB SNR. B0 leaves 23 of chain 0's tones out and
reaches 46.3 dB of rejection, where A0 sums every tone and reaches 20.2 dB,
so the two revisions write different estimates (``f6a7f22b`` against
``fa6ee6cc``). Chains 4, 5 and 7 lose 1, 1 and 5 tones. The other cases
keep their A0 stimulus, and in all of them but ``short`` the floor changes
the estimates and tone counts of some chains. Across the B0 cases every lane
of every chain leaves tones out. In every packet the chains agree on whether
any tone is left, which the generator checks, because ``expect.hex`` holds
one no-tone flag a packet.

Results of the sign-off command's checks on the B0 sources, run from the
project's root with scratch copies of ``signoff/iqc_top.toml`` and
``signoff/iqc_chain.toml`` whose design names the B0 description, with the
sources built in a scratch folder::

  signoff run SCRATCH.toml --only design,bench,coverage,mutants -j 4

.. list-table::
   :header-rows: 1

   * - check
     - ``iqc_top`` B0
     - ``iqc_chain`` B0
   * - bench
     - 12 runs pass, 35.1 s of simulation
     - 12 runs pass, 35.9 s of simulation
   * - coverage of lines and branches
     - 99.34% and 98.74%
     - 99.21% and 98.57%
   * - mutants, all and control
     - 26 of 30 (86.7%), 17 of 20 (85%)
     - 26 of 30 (86.7%), 18 of 20 (90%)

The top's draw holds two mutants in B0 logic, both caught: the lane's enable
term ``!special[2]`` inverted (by ``floor``) and the next state of the peak
flag stuck at 0 (by ``peaks``). The partition's draw holds one, a lane's
``accumulate`` stuck at 1, which ``floor`` catches. The survivors of both
draws lie in A0 logic: 6, 9, 24 and 25, and 91, 92 and 106 in the control
draw, at the top (see "Mutants" above), and 5, 17, 18 and 30, and 106 and 110,
in the partition.

We also changed a copy of the B0 RTL, selected at run time, and ran the
patched bench on it:

.. list-table::
   :header-rows: 1

   * - change
     - failed
     - passed
   * - peak flag not cleared by the core reset
     - resets
     - peaks, registers
   * - flag set by ``peak_any`` without ``peak_update``
     - peaks
     - resets, registers
   * - flag never set
     - peaks
     - resets, registers
   * - clear winning over the set
     - none
     - peaks, resets, registers
   * - ratio sums or tone count without the floor, floor at 17
     - floor
     - resets

The clear can meet the set only when a STATUS read falls in the edge at which
a packet's peak results arrive. The bench cannot time a read to that edge
from the ports, so the order of the two stays unchecked.

``make -f tests/bench.mk bench`` on the A0 sources, run again with these
changes in the tree, passed all 11 runs in 39.4 s. With ``BENCH_DESIGN`` set
to a copy of the B0 description that names the scratch folder, the same rule
passed all 12 B0 runs in 38.8 s, both with other jobs on the machine, and
``bench-probes`` passed ``peaks`` and ``access`` with the probes.
The A0 cases that ``python3 model/gen_cases.py`` writes are byte for byte
those in ``tests/cases``.

The B0 lane asserts that ``norm_shift`` did not change at the edge before a
tone is summed, which the two-cycle constraint of the floor test rests on. In
a copy of the B0 RTL that loads ``norm_shift`` at slot 1 instead of slot 9,
the workload run failed on it::

  %Error: iqc_ratio_lane.sv:530: Assertion failed in
    iqc_tb.dut.u_chain0.u_ratio.g_lane[1].u_lane: lane 1: norm_shift changed
    in the cycle before its tone was summed

The whole sign-off runs of both B0 levels are in ``runs/eco-b0.rst``.
