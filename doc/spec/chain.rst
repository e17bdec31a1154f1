Chain partition
===============

The chain partition ``iqc_chain`` holds one receive chain. Every input goes
through one rank of registers and every output comes from a register. Behind
the input registers the samples take two paths. The compensator corrects each
valid sample with the coefficient in effect, and the training units (averager,
FFT, detector, smoother and ratio estimator) estimate a new coefficient from
the preamble of each packet. The chain controller ``iqc_chain_ctrl`` steps the
training units through a packet, gives the shared memory ports to one unit at
a time, and holds the peak map, the status results and the coefficient
register.

Each training unit runs on its own gated clock. The compensator, the
controller and the port registers run on ``core_clk``.

Reset release
-------------

Let edge 0 be the first rising edge of ``core_clk`` at which the chain samples
its ``core_rst_n`` port high. The chain accepts a sample on ``rx_data`` and
``rx_valid`` at edge 3 and at every later edge, and it drops the samples at
edges 0 to 2. The ``seq_*``, ``cfg_*`` and ``avoid_mask`` ports are taken from
edge 3 as well.

The three cycles are made up as follows:

- edges 0 and 1 clock the two flops of the reset synchronizer
  ``iqc_reset_sync``, whose output rises after edge 1
- at edge 2 the unit reset ``rst``, a register in the controller, falls
- at edge 3 the input registers load from the ports for the first time

The sample on the top's ``rx_data`` at top edge 8 reaches the chain port
through the top's input register, one edge later. For the core domain to leave
reset at top edge 8, chain edge 0 must therefore be top edge 6.

The reset is asserted asynchronously. When ``core_rst_n`` falls at the chain
port, the synchronizer output falls at once, ``rst`` rises at the next edge,
and every register of the chain is in reset from the edge after that. So
``corrected_valid`` can stay high for up to two cycles after ``core_rst_n``
falls at the port, and the top's output register must cover those cycles with
its own reset.

Least reset length
~~~~~~~~~~~~~~~~~~

The top drives ``core_rst_n`` from a register, so the chain sees it low for
whole cycles, and one cycle is enough. If the port is low at L rising edges,
``rst`` is high at L + 2 edges. Every unit is reset at each of them, because
``rst`` opens every clock gate. The four cycles that the interface asks of the
top's ``core_rst_n`` are more than the chain needs.

Port timing
-----------

Latencies are counted in rising edges from the edge at which the chain's input
register samples the port.

.. list-table::
   :header-rows: 1

   * - input
     - result
     - edges
   * - ``rx_data``, ``rx_valid``
     - ``corrected_data``, ``corrected_valid``
     - 4
   * - ``seq_ltf_start``
     - ``peak_map``, ``peak_any``
     - 1
   * - ``seq_stf_start``, ``seq_abort``
     - ``clear`` at the units
     - 1
   * - ``cfg_override_value``, ``cfg_override_en``
     - coefficient register
     - 1

The four edges of the sample path are the input register, three compensator
stages and the output register. With the top's input and output registers the
path is 7 cycles long.

The coefficient register holds ``cfg_override_value`` when ``cfg_override_en``
is set and ``status_estimate`` otherwise, and it feeds the first compensator
stage. A change of the override sampled at edge c applies to every sample that
the chain samples on ``rx_data`` from edge c + 1. A new estimate applies to
every sample that the chain samples from the edge that first sees
``status_done`` high.

``corrected_data`` loads only with a valid sample, so it holds its value
between valid samples. ``scan_en`` and ``scan_mode`` are not registered, and
``scan_out`` is tied low in the RTL until the scan chains are stitched.

Alignment of marks and samples
------------------------------

A ``seq_stf_start`` or ``seq_ltf_start`` reaches the chain one cycle after its
sample. Both pass through the input registers, so inside the chain the mark
trails the registered sample by one cycle. The averager needs its start strobe
in the cycle in which it sees the marked sample with ``sample_valid``. The
samples therefore go through one more register on their way to the averager,
and the controller passes the start to the averager without a register. The
compensator takes the samples straight from the input register.

.. list-table::
   :header-rows: 1

   * - cycle
     - input register
     - averager input
   * - e
     - sample 0
     -
   * - e + 1
     - ``seq_stf_start``
     - sample 0 with ``stf_start``

Controller phases
-----------------

The controller runs the phases below in order. Every start strobe except the
averager's leaves a register in the first cycle of its phase, one cycle after
the done strobe that ends the phase before. The cycles were measured with the
chain testbench on the model's cases and are the time from entering the phase
to entering the next.

.. list-table::
   :header-rows: 1

   * - phase
     - entered on
     - left on
     - shared ports
     - cycles
   * - IDLE
     - reset, ``seq_abort``, end of RATIO
     - ``seq_stf_start``
     -
     -
   * - STF_AVERAGE
     - ``seq_stf_start`` in any phase
     - averager ``stf_done``
     -
     - 4,478
   * - STF_FFT
     - end of STF_AVERAGE
     - FFT ``done``
     -
     - 2,376
   * - DETECT
     - end of STF_FFT
     - detector ``done``
     - FFT read port, S written
     - 106
   * - WAIT_LTF
     - end of DETECT
     - ``seq_ltf_start``
     -
     - 208 to 3,792
   * - LTF_ACCUMULATE
     - ``seq_ltf_start`` in WAIT_LTF
     - averager ``ltf_done``
     -
     - 7,166
   * - LTF_FFT
     - end of LTF_ACCUMULATE
     - FFT ``done``
     -
     - 2,376
   * - SMOOTH
     - end of LTF_FFT
     - smoother ``done``
     - FFT read port, C written
     - 428
   * - RATIO
     - end of SMOOTH
     - ratio ``done``
     - S and C read
     - 756 at 96 tones

Memory S and memory C are shared by phase. In DETECT the detector's port
drives S, in SMOOTH the smoother's port drives C, and in RATIO the ratio
estimator's read ports drive both. Outside these phases the chip enables of S
and C are held low. The FFT read data go to both readers, but
``rd_data_valid`` reaches only the unit that owns the port.

From the last LTF sample at the chain's ``rx_data`` to the edge from which
the new estimate corrects the samples, the chain unit bench measures 3,805 to
3,894 cycles over its cases, and the top-level bench 3,899 cycles at the
top's ports. Of these, 8 cycles are the averager's last
accumulation, the three start registers, the status register and the
coefficient register, and the rest is the FFT, the smoother and the ratio
estimator with its gain pass.

``seq_ltf_start`` is taken only in WAIT_LTF. The sequencer accepts an LTF mark
no earlier than 1,024 samples (7,168 cycles) after the detect mark, and the
STF averaging, transform and detector take 6,960 of them, so the chain is
always waiting by then. WAIT_LTF lasts 208 cycles after a detect mark at
period 4 and 3,792 after one at period 0. A mark in any other phase is ignored, commits
no peak map and fails an assertion.

At the end of RATIO, ``status_done`` rises for one cycle. If the ratio
estimator found no usable tone, ``status_no_tone`` rises with it, and
``status_estimate`` and ``status_tones`` keep their values. If the common gain
was outside its window, ``status_gain_range`` rises with it, and the two also
keep their values, so the coefficient in effect stays. Otherwise both load
the estimator's results. The two flags never rise together.

Restart and abort
-----------------

A ``seq_stf_start`` in any phase restarts the packet, and a ``seq_abort`` drops
it and returns to IDLE. If both arrive together, the restart wins. Either one
raises ``clear`` for one cycle, in the cycle after the command is sampled, to
all five training units at once, and ``clear`` opens every clock gate.

What each unit sees:

- The averager gets ``clear`` together with ``stf_start`` on a restart and
  counts from the marked sample. Its sample in flight is dropped.
- The FFT, detector, smoother and ratio estimator stop and return to idle. A
  start strobe that falls in the cycle of the clear is dropped, so that no unit
  starts on the old packet.
- Done strobes in the cycle of the clear come from the dropped packet and are
  ignored.
- The compensator sees nothing and goes on with the coefficient in effect.

A restart or abort never changes ``peak_map``, ``peak_any``,
``status_estimate``, ``status_tones`` or the coefficient register. Memories A,
F0 to F3, S and C keep their contents, and the next packet overwrites them
before it reads them. The sequencer sends neither command once LTF
accumulation has begun.

Clock gating
------------

Each training unit has its own clock gate ``iqc_clock_gate``. The enable is
the unit's ``busy`` or the unit reset, so that the synchronous reset reaches
the gated registers, together with the strobes that must reach an idle unit
or leave a finished one.

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - enable
   * - ``u_gate_averager``
     - averager, memory A
     - busy, rst, clear, stf_start, ltf_start, stf_done, ltf_done
   * - ``u_gate_fft``
     - FFT, memories F0 to F3
     - busy, rst, clear, start, done, load_valid, rd_valid
   * - ``u_gate_detector``
     - detector
     - busy, rst, clear, start, done
   * - ``u_gate_smoother``
     - smoother
     - busy, rst, clear, start, done
   * - ``u_gate_ratio``
     - ratio estimator
     - busy, rst, clear, start, done

The done strobes are in the enables because a unit that drops ``busy`` with
its done strobe would otherwise stop its clock with the strobe still high.
Memory A and the FFT banks run on their unit's gated clock. S and C are shared
by two units and run on ``core_clk``.

In scan, ``scan_en`` drives the test enable of every gate, so the gated
registers shift with the rest. ``scan_mode`` passes ``core_rst_n`` straight
through the reset synchronizer, which keeps the reset controllable from the
scan ports. The two flops of the synchronizer are the only asynchronously
cleared flops of the partition.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - wrapper
     - macro
     - clock
     - users
   * - ``u_sram_a``
     - ``iqc_sram_128x64``
     - ``fakeram7_128x64``
     - averager
     - averager
   * - ``u_sram_f0`` to ``u_sram_f3``
     - ``iqc_sram_128x64``
     - ``fakeram7_128x64``
     - FFT
     - FFT
   * - ``u_sram_s``
     - ``iqc_sram_128x64``
     - ``fakeram7_128x64``
     - ``core_clk``
     - detector, ratio estimator
   * - ``u_sram_c``
     - ``iqc_sram_256x64``
     - ``fakeram_256x64``
     - ``core_clk``
     - smoother, ratio estimator

For simulation, ``tb/models`` holds models of both macros in which a write
replaces the word, the read data are registered, a cycle with ``ce`` low holds
the output, and new memory is filled with random words. The clock gate uses
the kit's own model of ``ICGx1_ASAP7_75t_R``, which the simulator accepts.

Testbench
---------

The chain testbench ``tests/unit/chain_tb.sv`` runs one chain of a case from
the reference model (``make -C tests/unit chain``, with ``CHAIN_RUNS`` listing
case and chain pairs). The default runs take chain 5 of ``marks``, whose early
LTF mark leaves the gain window, and chains 0 and 6 of ``offset``, of which
chain 6 misses the window at 156.25 kHz. The bench acts as the sequencer on
the case's marks, gives the chain the mask of the expect file after each
commit, and checks the following:

- the first sample after reset is the one sampled at edge 3
- every corrected sample against the compensator arithmetic with the
  coefficient in effect, and its latency of exactly 4 edges
- the committed peak map and ``peak_any``, ``status_estimate``,
  ``status_tones``, ``status_no_tone`` and ``status_gain_range`` of every
  outcome against the expect file, after both completed and aborted packets
- that each packet is done before the sequencer would take marks again
- the override path, and the reset values after a core reset, including the
  pending map inside the gated detector
