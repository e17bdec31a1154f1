Howlite-IQC specification
=========================

Howlite-IQC removes receive IQ imbalance from the eight antenna chains of a
Wi-Fi 7 access point. During the legacy preamble of each packet every chain
estimates its own image coefficient w from the short and long training fields,
skips tones that a CW jammer has hit, and then corrects its 160 MS/s stream as
z = r - w conj(r). The design is one chain partition, ``iqc_chain``, hardened
once and placed eight times as ``u_chain0`` to ``u_chain7`` under the top,
``iqc_top``. The top holds the training sequencer, the jammer vote, the register
file and the register port. Both levels close on ASAP7 at 1.12 GHz (892.9 ps)
at SS, 0.63 V, 100 C.

The block meets its image rejection for gain errors up to 1.5 dB, phase errors
up to 15 degrees, composite input levels of -25 to -10 dBFS and a carrier
offset within 20 kHz at its input. The offset at the input can reach the
802.11 tolerance of 20 ppm at each end, 40 ppm between the ends, which is
about 285 kHz at 7.125 GHz. Beyond 20 kHz the estimate degrades with the
offset. Where a training sum collapses, a check on the common gain keeps the
previous coefficient, which in the model happens for every packet from 75 to
180 kHz and from 200 to 300 kHz. The reference model note gives the rejection
measured over these ranges and beyond them.

The estimator follows the thesis "I/Q mismatch estimation with CW jamming"
(FD-IQME in section 3.1, peak avoidance in 3.5, the smooth filter in 3.6 and
time-domain averaging in 3.7), scaled from 20 MHz to 160 MHz. The ports,
registers and their timing as seen from outside are given in the interface
document (Howlite-IQC interface). This document gives the function, the
arithmetic that the reference model and the RTL share, the internal
interfaces, and the floorplan and clocking.

Samples and tones
-----------------

A sample is a 32-bit complex word with I in bits [31:16] and Q in [15:0], both
two's complement. Samples arrive at 160 MS/s, one valid word in every seven
core_clk cycles at 1.12 GHz, and all eight chains are valid in the same
cycles. At 1.2 GHz the decimators give 7 and 8 cycles between valid words in
turn. The design takes any spacing of 7 cycles or more.

We use a 512-point transform, X[b] = sum over n of x[n] exp(-j 2 pi b n / 512),
and name a tone k in -256 to 255 by its bin b = k mod 512. The 160 MHz channel
holds eight 20 MHz subchannels with centres c in {-224, -160, -96, -32, 32, 96,
160, 224}.

- The L-STF has 96 tones, k = c + 4m with m in {-6..-1, 1..6}. We number them
  t = 0 to 95 in increasing k. The mirror of tone t is tone 95 - t.
- The L-LTF has 416 tones, k = c + l with l in {-26..-1, 1..26}, numbered
  i = 0 to 415 in increasing k. The mirror of tone i is tone 415 - i.
- The known STF value is S(k) = sigma(k) (1 + j), and the known LTF value is
  Lt(k) = gamma(k) L(l). Here s(m) and L(l) are the 20 MHz legacy sequences
  of IEEE 802.11 (the common factor sqrt(13/6) is dropped), and sigma(k) =
  gamma(k) s(m). The 160 MHz duplicate rotation gamma(k) is +1 for k < -192,
  -1 for -192 <= k < 0, +1 for 0 <= k < 64 and -1 for k >= 64.
- Each LTF tone belongs to its nearest STF tone in the same subchannel, the
  one with \|m\| = min(6, max(1, floor((\|l\| + 2) / 4))) and the sign of l. An
  LTF tone is masked when that STF tone is masked.

The sign tables sigma (96 bits), Lt (416 bits) and the sign products
p(k) = Lt(k) Lt(-k) are constants in the RTL package ``iqc_pkg`` and are
written by the reference model, which the package test compares with.

Packet timeline
---------------

Sample 0 is the first sample of the L-STF. The L-STF is ten periods of 128
samples, the L-LTF is GI2 (256 samples) and two symbols of 512, and the L-SIG
is 640 samples, which is 4,480 cycles.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - bound that the RTL meets
   * - average five STF periods from the detect mark
     - 4,480
     - the last averaged sums go into the FFT banks, four copies each
   * - STF FFT
     - 2,304 butterflies
     - done at most 2,420 cycles after the last averaged sample
   * - 96 tones into S, tone power, peak map
     - about 110
     - done at most 120 cycles after the FFT
   * - vote and broadcast of the mask
     - under 10
     -
   * - LTF1 written, LTF2 added into the FFT banks
     - 7,168
     - from the LTF mark
   * - LTF FFT
     - 2,304 butterflies
     - at most 2,420 cycles
   * - smoother over 416 tones into C
     - about 430
     - at most 440 cycles
   * - common gain and ratio passes, average, coefficient write
     - about 1,100 at two lanes
     - at most 1,170 cycles, so that the sum stays under 4,032 (4,480 less 10%)

A detect mark at period p (0 to 4) marks sample 128p. Averaging then ends at
sample 128p + 640 and the LTF mark comes at sample 1,536, which is
1,024 + 128 (4 - p) samples after the detect mark. The latest mark, p = 4,
leaves 7,168 cycles from the detect mark to the first LTF write, of which
averaging, FFT and detector take at most 4,480 + 2,420 + 120 = 7,020.

Chain function
--------------

Averager
~~~~~~~~

On ``seq_stf_start`` the averager takes the marked sample as n = 0 and sums
samples n = 0 to 639 by index n mod 128 in memory A (I sum in bits [63:32],
Q sum in [31:0], 19 significant bits each). Period 0 writes, periods 1 to 3
read, add and write, and period 4 adds and sends the sum to the FFT load port
with replication, so that sample index i lands at FFT addresses for time
indices i, i + 128, i + 256 and i + 384.

On ``seq_ltf_start`` it sends LTF samples n = 0 to 511 to the load port as
writes of index n, and samples 512 to 1,023 as accumulations into index
n - 512. Load data are the 16-bit components sign-extended to 24 bits.

Training FFT
~~~~~~~~~~~~

The transform is radix-2 decimation in frequency, in place, with natural-order
input and bit-reversed output, on 512 complex words of 24-bit components. The
four banks F0 to F3 hold the words as I in [63:32] and Q in [31:0], each
sign-extended. Stage s = 0 to 8 has span h = 256 >> s, and each butterfly takes
the words at time-index addresses a and a + h, with a mod 2h < h:

- d = X - Y (25 bits), e = (a mod h) << s, W = C(e) - j Sn(e)
- X' = (X + Y) >>> 1
- Y'r = (dr C(e) + di Sn(e) + 2^14) >>> 15
- Y'i = (di C(e) - dr Sn(e) + 2^14) >>> 15

where >>> is an arithmetic shift (floor). C(e) and Sn(e) come from one
quarter-wave table Q(n) = floor(cos(2 pi n / 512) 2^14 + 0.5), n = 0 to 128:
C(e) = Q(e) and Sn(e) = Q(128 - e) for e <= 128, C(e) = -Q(256 - e) and
Sn(e) = Q(e - 128) above. After stage 8, the word at address bitrev9(b) holds
bin b, equal to the DFT over 512 within rounding. With input components below
2^18, no component can reach 2^23, so the 24-bit words never overflow.

Bank map. Let P0 be the XOR of address bits 0, 2, 4, 6 and 8 and P1 the XOR of
bits 1, 3, 5 and 7. Word a lies in bank 2 P1 + P0 at row a[8:2]. The two words
of a butterfly differ in one bit and so in one parity. The butterflies of a
stage run in an order in which the other parity alternates from one butterfly
to the next, and the butterfly pipeline depth D is odd, so the reads of
butterfly n and the writes of butterfly n - D fall on four different banks.
The four replicated load writes differ in bits 7 and 8 and so also fall on four
banks. No butterfly of stage s + 1 reads a word before stage s has written it.
The reference model enumerates the whole schedule and proves these three
rules, and the RTL asserts them. The unit note "Training FFT" gives the order,
the depth D = 7 and the stage turnaround.

Jammer detector
~~~~~~~~~~~~~~~

After the STF transform, the detector reads the 96 STF tones (bin k mod 512),
writes tone t to S at address t (I in [63:32], Q in [31:0], sign-extended), and
computes the tone power from the top 16 bits of each component:

    pow(t) = floor(R_I / 256)^2 + floor(R_Q / 256)^2  (32-bit unsigned)

Tone t is a peak when pow(t) > ``cfg_det_threshold``. The 96 results form a
pending peak map. ``seq_ltf_start`` copies it to ``peak_map`` and sets
``peak_any`` to its OR; an aborted packet never changes them.

Channel smoother
~~~~~~~~~~~~~~~~

After the LTF transform the smoother reads the 416 LTF tones in order of i.
The channel estimate is x(i) = Y(k_i) Lt(k_i), a sign flip per tone. A held
input u follows the mask: u(i) = x(i) where tone i is unmasked, and
u(i) = u(i - 1) where it is masked, with u(-1) = 0. The five-tap filter is

    y(i) = (u(i-2) + 4 u(i-1) + 6 u(i) + 4 u(i+1) + u(i+2) + 8) >>> 4

per component, with u(-2) = u(-1) = u(0) and u(416) = u(417) = u(415) at the
ends, and saturated to 16 bits. The same filter runs on the sign products
p(i) = Lt(k_i) Lt(-k_i), held at masked tones with p(-1) = 0, with no rounding:
mg(i) = p(i-2) + 4 p(i-1) + 6 p(i) + 4 p(i+1) + p(i+2), an integer from -16 to
16, so that the image factor is m = mg / 16.

Memory C holds y for tones 2j and 2j + 1 in word j (j = 0 to 207), tone 2j in
[31:0] and 2j + 1 in [63:32], each as I in the upper and Q in the lower half.
Words 208 to 255 hold mg at the STF tones: word 208 + j holds tone t = 2j in
bits [7:0] and t = 2j + 1 in bits [39:32], as 8-bit two's complement, with
zeros elsewhere. The LTF tone of STF tone t is the one with the same k.

Ratio estimator
~~~~~~~~~~~~~~~

A tone t is used when neither it nor its mirror is masked. For a used tone,
with R from S, H from C and m from C, the ratio is

    rho(k) = (R(k) - g S(k) H(k)) / ((conj(g) conj(S(-k)) - g m(k) S(k)) conj(H(-k)))

where g is the common complex gain, fitted over the used tones in a first pass
as g = sum R(k) conj(S(k) H(k)) / sum \|S(k) H(k)\|^2. The coefficient w is the
mean of rho over the used tones. With no tone used, w keeps its value and
``status_no_tone`` is raised with ``status_done``. The fixed-point form, the
lane structure, the digit-recurrence reciprocal and the cycles a tone are given
in the section on ratio estimator arithmetic.

Because R sums five STF periods and H two LTF symbols, \|g\| is about 3.68 for
every level and channel. A carrier offset moves it, as do a jammer that the
vote leaves unmasked and an LTF mark a period early. Near 156.25 kHz
the signal turns by half a cycle between the two LTF symbols, their sum
cancels together with its image, and H holds only noise. Near 250 kHz the
five STF periods cancel in the same way. The estimate is then random. When
\|g\| lies outside 3.0 to 4.5, w keeps its value and ``status_gain_range`` is
raised with ``status_done``. With no tone used the no-tone outcome holds and
``status_gain_range`` stays low. The check cannot see every such packet:

- near 190 kHz \|g\| passes back through its nominal value while the estimate
  is poor
- within about 3 kHz of 156.25 kHz H is noise and \|g\| random, and at low SNR
  it falls inside the window for up to a third of the packets

The note "Reference model" gives the shares.

Sizing of the estimator
~~~~~~~~~~~~~~~~~~~~~~~

The number of lanes is the least that meets the coefficient deadline with 10%
margin, 4,032 cycles from the last LTF sample. With the LTF transform
(2,376 cycles) and the smoother (428) ahead of it, the estimator has about
1,220 cycles.

.. list-table::
   :header-rows: 1

   * - LANES
     - estimator cycles, 96 tones
     - coefficient after the last LTF sample
     - estimator cells (synthesis of the unit alone)
   * - 1
     - 1,996
     - about 4,810, over the deadline itself
     - 8,993
   * - 2
     - 1,084
     - about 3,900
     - 13,408
   * - 3
     - 780
     - about 3,590
     - 17,755

LANES is 2. A lane is about 4,400 cells, against 2,500 to 3,500 in the plan,
so the partition comes out above the 26,000 cells that the requirements
estimate. The run records give the placed counts.

Compensator
~~~~~~~~~~~

The coefficient in effect is w = ``cfg_override_value`` when
``cfg_override_en`` is 1, else the estimate, both as I in [31:16] and Q in
[15:0] with 15 fractional bits. For r = a + jb:

    zI = sat16(a - ((wI a + wQ b + 2^14) >>> 15))
    zQ = sat16(b - ((wQ a - wI b + 2^14) >>> 15))

where sat16 clips to -32,768 and 32,767. The compensator has three register
stages, and its output registers load only with a valid sample, so
``corrected_data`` holds its last value between valid samples. A new
coefficient applies to every sample that enters the first compensator stage
in the cycle after it is written.

Top function
------------

Sequencer
~~~~~~~~~

The sequencer counts ``rx_valid[0]`` samples from the detect mark, the sample
whose ``rx_valid`` is high with ``timing_pkt_detect``. It accepts
``timing_ltf_start`` only on sample 1,024 + 128j after the detect mark, for j
= 0 to 4. Any other LTF mark, or none by sample 1,536, aborts the packet. An
aborted packet changes neither the peak maps, the mask, ESTIMATE, TONES nor
the coefficient, and it sets the sticky error flag. A new detect mark restarts
a packet until LTF accumulation has begun, and later marks are ignored until
every chain has raised ``status_done``. No command therefore reaches a chain
between an accepted LTF mark and its ``status_done``. With estimation disabled (CONTROL bit
0 low) the sequencer ignores all marks. Memory S is scratch for the packet in
progress: an aborted packet may have rewritten it, which nothing observes,
because only the estimator of the packet that wrote S reads it.

The sequencer sends ``seq_stf_start``, ``seq_ltf_start`` and ``seq_abort``
through one register a column. Each arrives at the chain's port one cycle
after the marked sample's ``rx_valid`` arrives at the chain's port.

The rules below settle the cases that the timeline leaves open.

- A mark counts only in a cycle with ``rx_valid[0]`` high.
- An LTF mark with no packet in training is ignored and sets no flag.
- With both marks on one sample, an idle sequencer starts a packet, and one
  waiting for the LTF mark takes the sample as an LTF mark.
- A detect mark on sample 1,536 restarts the packet, and a sample 1,536 with
  neither mark aborts it.
- Clearing CONTROL bit 0 during a packet lets it time out, which sets the
  error flag.
- There is no watchdog on ``status_done``: a chain that never finishes holds
  the sequencer until a core reset, which only a fault can cause. The
  sequencer takes marks again from the sample that arrives at the top's
  ``rx_data`` 2,820 + R cycles after the last LTF sample, where R is the
  ratio estimator's run from ``start`` to ``done`` in the chain that finishes
  last. That is 3,094 cycles at the earliest, with every tone masked
  (R = 274), and 3,907 at the latest, with R at its bound of 1,087 (note
  "Ratio estimator arithmetic", Cycles).

Vote
~~~~

The vote counts each tone t over the eight peak maps and masks it when the
count is at least the vote threshold (CONTROL bits [7:4]; 0 masks every
tone). Each masked tone's mirror is masked too. The count runs east along the
spine, each column adding its two chains, and the east end compares it with
the threshold, adds the mirrors and registers the mask. The mask returns west
through one register a column, so the columns take it in different cycles, at
most 9 cycles after a peak map changes and thousands of cycles before any
chain smooths. MASK0 to MASK2 show the copy at the west end.

Chain internal interfaces
-------------------------

Every training unit has ``clk`` (its gated clock), ``rst`` (synchronous,
active high) and ``clear`` (a one-cycle synchronous restart from the chain
controller). The compensator runs on ``core_clk`` and has no clear, because a
restart of the training must not disturb the corrected stream.

.. list-table:: FFT unit (iqc_fft)
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - load_valid, load_index[8:0], load_data[63:0]
     - in
     - one word by time index; at most one load every 7 cycles
   * - load_replicate
     - in
     - also write indices +128, +256 and +384
   * - load_accumulate
     - in
     - add to the stored word instead of writing
   * - start / done
     - in / out
     - one-cycle strobes around one transform
   * - rd_valid, rd_bin[8:0]
     - in
     - read bin rd_bin of the result; one read a cycle at most
   * - rd_data[63:0], rd_data_valid
     - out
     - the word, ``RD_LATENCY`` (4) cycles after ``rd_valid``
   * - busy
     - out
     - a load, transform or read is in progress

.. list-table:: Memory ports of the units
   :header-rows: 1

   * - unit
     - ports
   * - iqc_averager
     - a_ce, a_we, a_addr[6:0], a_wdata[63:0], a_rdata[63:0]
   * - iqc_fft
     - bank_ce[3:0], bank_we[3:0], bank_addr[27:0] (7 bits a bank, bank 0
       lowest), bank_wdata[255:0], bank_rdata[255:0]
   * - iqc_detector
     - s_ce, s_we, s_addr[6:0], s_wdata[63:0] (write only)
   * - iqc_smoother
     - c_ce, c_we, c_addr[7:0], c_wdata[63:0] (write only)

Every SRAM is instantiated in ``iqc_chain`` through its wrapper (``u_sram_a``,
``u_sram_f0`` to ``u_sram_f3``, ``u_sram_s``, ``u_sram_c``), so that the
floorplan finds all seven at one level. S and C are shared between their
writer and the ratio estimator by the chain controller's phase.

.. list-table:: Ratio estimator (iqc_ratio)
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - start
     - in
     - S and C are complete
   * - mask[95:0]
     - in
     - avoid_mask, stable while busy
   * - s_ce, s_addr[6:0], s_rdata[63:0]
     - out/in
     - read port of S (read data one cycle after s_ce)
   * - c_ce, c_addr[7:0], c_rdata[63:0]
     - out/in
     - read port of C
   * - estimate[31:0], tones[6:0]
     - out
     - held until the next write
   * - done, no_tone, gain_range
     - out
     - one-cycle strobes
   * - busy
     - out
     - from start until done, for the clock gate
