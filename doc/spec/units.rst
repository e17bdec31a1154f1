Averager, detector, smoother and compensator
============================================

These four units sit beside the FFT in ``iqc_chain``. The averager, the
detector and the smoother are training units on gated clocks, and each does
one job a packet and then stops. The compensator runs on ``core_clk`` all the
time. None of them holds a memory: memories A, S and C are instantiated in the
chain, and the units drive their ports from registers.

The training units share a few rules:

- ``busy`` is high from the cycle of the start strobe to the cycle of ``done``,
  both included, so that the clock gate keeps the clock running while a
  register still has to return to its idle value. It is low in every other
  cycle, and then every memory enable, ``rd_valid`` and ``load_valid`` is low.
- ``done`` is a one-cycle strobe from a register.
- ``clear`` stops a run at the next edge. Nothing that the run had in flight
  reaches a port after the cycle of the clear. A start in the same cycle as a
  clear wins, and the unit starts a new run.
- ``rst`` returns every control register and every address output to its reset
  value. Datapath registers have no reset.

Short-training averager
-----------------------

Alignment
~~~~~~~~~

The averager takes the sample that is presented with ``sample_valid`` in the
cycle of ``stf_start`` or ``ltf_start`` as sample 0 of the field. Later samples
are counted by ``sample_valid`` alone. Samples must be at least 7 cycles apart
within a run, and an assertion checks this. A start without a valid sample in
its cycle arms the run, and the next valid sample becomes sample 0. This is not
a normal case, and an assertion flags it.

Sample pipeline
~~~~~~~~~~~~~~~

Let c be the cycle in which sample n is valid. The sample, its index and its
field are captured at the end of cycle c and held until the next sample.

.. list-table::
   :header-rows: 1

   * - cycle
     - STF periods 0 to 3
     - STF period 4
     - LTF
   * - c + 1
     - read A at n mod 128 (not in period 0)
     - read A at n mod 128
     -
   * - c + 2
     - read data registered, zero in period 0
     - read data registered
     -
   * - c + 3
     - 19-bit sums registered
     - 19-bit sums registered
     - sample registered as the sum
   * - c + 4
     - write A at n mod 128
     - load, index n mod 128, replicate
     - load, index n mod 512, accumulate from n = 512
   * - c + 5
     -
     - ``stf_done`` after n = 639
     - ``ltf_done`` after n = 1,023

Memory A sees at most one access a cycle, one read and one write a sample.
Memory A and the load port share the sum register, so ``a_wdata`` and
``load_data`` carry the same word: the I sum sign-extended to 32 bits in
[63:32] and the Q sum in [31:0]. An LTF load carries the sample's components
sign-extended the same way.

With samples exactly 7 cycles apart, ``stf_done`` comes 639 x 7 + 5 = 4,478
cycles after the STF mark and ``ltf_done`` 1,023 x 7 + 5 = 7,166 cycles after
the LTF mark. A load is always 7 or more cycles after the one before, because
loads follow samples.

Restart and clear
~~~~~~~~~~~~~~~~~

A start in the middle of a run restarts the count at the marked sample, in
either field. ``clear`` drops the sample in flight. Its write of A and its load
are suppressed unless they are already on the ports in the cycle of the clear,
and the done strobes are dropped with it.

Jammer detector
---------------

Reads
~~~~~

With ``start`` in cycle 0, the detector reads STF tones 0 to 95 in cycles 1 to
96, one a cycle. The bin starts at 264 (k = -248) and steps by 4 inside a
subchannel, by 8 across k = 0 of a subchannel and by 16 into the next one. An
assertion compares every bin with the package function.

The FFT returns the words in the order read, after its read latency L (4 in
``iqc_fft``). The detector counts the returned words, so it works for any
fixed L, but a start must not find reads of an earlier run in flight. The
chain meets this because it passes ``rd_data_valid`` only in the DETECT phase,
and because two starts are always a whole packet apart.

Power pipeline
~~~~~~~~~~~~~~

Let r be the cycle in which tone t returns with ``rd_data_valid``.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - r + 1
     - the word is in the arrival register and is written to S at address t,
       sign-extended from 24 bits
   * - r + 2
     - 8 x 8 partial products of floor(R/256) for I and Q: h^2, h l and l^2,
       where h is the signed upper byte and l the unsigned lower byte
   * - r + 3
     - squares, x^2 = 2^16 h^2 + 2^9 h l + l^2
   * - r + 4
     - pow(t), the 32-bit sum of the two squares
   * - r + 5
     - pow(t) > ``threshold`` in the peak map, shifted in at the top, and
       ``done`` after tone 95

``done`` is high 101 + L cycles after ``start``, 105 cycles with the FFT's L
of 4, against the limit of 120. The FFT done and the start register of the
chain add one cycle to that.

Peak map
~~~~~~~~

The peak map is a 96-bit shift register, so tone 0 ends in bit 0 after the
96th shift. ``pending_map`` is complete from the cycle of ``done`` until the
next start. During a run it holds a mix of old and new bits, which the chain
never commits, because it takes the map only on ``seq_ltf_start``.

``threshold`` is read at each comparison and is not captured at the start. A
write of DET_THRESHOLD during a run applies to the tones compared after it.

Channel smoother
----------------

Reads and held input
~~~~~~~~~~~~~~~~~~~~

With ``start`` in cycle 0, the smoother reads LTF tones 0 to 415 in cycles 1
to 416. The bin starts at 262 (k = -250) and steps by 1 inside a subchannel,
by 2 across k = 0 and by 12 into the next subchannel. The returned words are
counted as in the detector, with the same rule for a start.

The mask tone of each returned LTF tone comes from a counter, not from a
table. Inside a subchannel the mask tone runs through the twelve STF tones, and
each is used by 5, 4, 4, 4, 4, 5, 5, 4, 4, 4, 4 and 5 consecutive LTF tones.
An assertion compares the counter with ``iqc_pkg::ltf_mask_tone``. The sign
bits of Lt and of the sign products are indexed out of the package tables by
the tone count.

In the cycle after the word arrives, x(i) = Y(k_i) Lt(k_i) and the held value u(i) are
shifted into a five-entry window, together with the held sign product p(i).
Tone 0 fills the whole window, and two flush steps after tone 415 shift in
copies of the newest entry. This gives the replicated ends without any special
case in the filter. The window gives y(i) once u(i + 2) is in it.

X is kept in 24 bits. The FFT never produces a component of -2^23, so the
negation cannot overflow, and an assertion checks this.

Filter and memory C
~~~~~~~~~~~~~~~~~~~

The five taps, the rounding constant and the image factor are summed in one
stage from the window, into 29 bits. The next stage saturates y(i) to 16 bits
and either keeps it (even tones) or writes memory C (odd tones), so that word j
is written in the cycle after y(2j + 1) is formed. The mg value of an STF tone
is kept in the same way. The mg word of an odd STF tone goes to memory C in the
next cycle without a y write, which is never more than one cycle later, because
y writes come at most every other cycle. Memory C therefore takes exactly 256
writes a run, each word once, in the order of the tones.

``done`` is high 423 + L cycles after ``start``, 427 cycles with the FFT's L of
4, against the limit of 440.

Compensator
-----------

The compensator has exactly three register stages, so a sample that is valid
at its input in cycle c is on ``corrected`` with ``corrected_valid`` in cycle
c + 3.

.. list-table::
   :header-rows: 1

   * - stage
     - registers
   * - 1
     - eight 16 x 8 partial products, w times the signed upper byte and the
       unsigned lower byte of each sample component, and the sample
   * - 2
     - the two image terms (wI a + wQ b + 2^14) >>> 15 and
       (wQ a - wI b + 2^14) >>> 15 in 18 bits, and the sample
   * - 3
     - ``corrected``, the saturated differences, and ``corrected_valid``

Stage 1 takes the coefficient in the cycle of its sample, so a new coefficient
applies from the first sample that enters after it. Every stage loads only
with a valid sample. ``corrected`` therefore holds its value between valid
samples, and reset sets it and the valid bits to 0.

The compensator has no ``clear``. A packet restart must not disturb the
corrected stream, and the compensator holds no packet state.

Size and timing
---------------

Each unit was synthesized alone on the SS RVT libraries at 892.9 ps, with
100 ps of input and output delay. The counts are estimates before layout.
Synthesized again at 700 ps, every unit met its clock or missed it by 1 ps, with
up to a third more cells (the compensator), so each stage has about 20% of
margin before layout.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - cells
     - longest stage
   * - ``iqc_averager``
     - 141
     - 590
     - 19-bit sums
   * - ``iqc_detector``
     - 373
     - 1,770
     - 8 x 8 partial products
   * - ``iqc_smoother``
     - 592
     - 2,720
     - five-tap sum in 29 bits
   * - ``iqc_compensator``
     - 327
     - 3,690
     - 16 x 8 partial products

Unit benches
------------

Each unit has a bench in ``tests/unit`` that compares it bit for bit with the
reference model. ``tests/unit/gen_units.py`` writes the vectors from the
model's functions, and ``make -C tests/unit averager detector smoother
compensator`` builds and runs the four benches. The training units run behind
a model of the clock gate, with ``busy`` OR ``rst`` as its enable.

.. list-table::
   :header-rows: 1

   * - bench
     - cases
   * - averager
     - STF and LTF fields of random, full-scale and mixed extreme samples,
       back-to-back fields, uneven sample spacing, restarts in period 4 and in
       the LTF, and clears with a write, a read or a load in flight. It checks
       every load, its latency and spacing, the FFT input that the loads build,
       memory A and the done strobes.
   * - detector
     - random and received spectra, with and without jammers, tones of -2^23,
       thresholds of 0, 2^31 - 1, 2^31 and 2^32 - 1, and thresholds equal to a
       tone's power and one below. Starts come after a gap, in the cycle after
       ``done`` and in the cycle of ``done``, with read latencies 1, 4 and 7,
       and runs are cleared at three points. It checks S, each word written
       once, the peak map and the cycle count.
   * - smoother
     - masks of none, all, all but one, tones 0, 1, 94 and 95, random and
       alternating, and received spectra, with full-scale inputs that saturate.
       Starts, latencies and clears as for the detector. It checks all 256
       words of C, each written once, and the cycle count.
   * - compensator
     - one sample in seven, every combination of seven corner values of the
       four components on consecutive cycles, random valid patterns and resets
       in mid-stream. It checks ``corrected`` and ``corrected_valid`` in every
       cycle, including the hold between samples.
