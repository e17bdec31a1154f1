Reference model
===============

The reference model computes, from the samples and the timing marks, what
every chain and the top of Howlite-IQC compute. It is a Python package,
``model/iqc_model``, that needs only NumPy. The training units are bit exact
to the arithmetic of the specification, and the ratio estimator is the
bit-accurate fixed-point one of the section on ratio estimator arithmetic
(``iqc_model.ratio``). A floating-point form of the same ratio stays beside it
for the study. Unit benches import the units directly, ``model/gen_cases.py``
writes the vectors of the top testbench, and ``model/study.py`` measures the
residual image.

.. list-table::
   :header-rows: 1

   * - module
     - models
     - entry point
   * - ``tones``
     - tone numbering, sign tables, LTF-to-STF mask map
     - ``STF_K``, ``LTF_K``, ``STF_SIGN``, ``LTF_SIGN``, ``LTF_PRODUCT``, ``ltf_mask(mask)``
   * - ``averager``
     - memory A sums and the FFT load of both fields
     - ``average_stf(samples)``, ``stf_words(samples)``, ``ltf_words(samples)``
   * - ``fft``
     - the training FFT, stage by stage
     - ``fft512(words)``, ``fft512_memory(words, stages)``
   * - ``detector``
     - S words, tone power, pending peak map
     - ``detect(bins, threshold)``
   * - ``smoother``
     - held five-tap filter, mg, memory C
     - ``smooth(bins, mask)``, ``memory_c(y_re, y_im, mg)``
   * - ``ratio``
     - fixed-point ratio estimator and its gain window
     - ``estimate_words(s_words, c_words, mask, previous)``, ``gain_outside(...)``
   * - ``compensator``
     - z = r - w conj(r) with the RTL rounding
     - ``compensate(r, w)``, ``compensate_iq(a, b, w_i, w_q)``
   * - ``vote``
     - vote and mirror
     - ``vote(peak_maps, threshold)``
   * - ``chain``
     - one chain over one packet
     - ``train(samples, detect_index, ltf_index, threshold, mask_of)``
   * - ``top``
     - sequencer, eight chains, vote and the registers across packets
     - ``sequence(detect, ltf)``, ``Top(threshold, vote_threshold).run(stream)``
   * - ``packet``
     - preamble, channel, impairments, 16-bit samples
     - ``Stream``, ``PacketPlan``, ``ChainImpairment``, ``Jammer``

Words are complex integers throughout. A unit that takes words accepts complex
values, (I, Q) pairs or an N x 2 integer array, and ``fft512`` returns the I
and Q arrays in bin order.

Choices where the specification is silent
-----------------------------------------

- An LTF mark while no packet is in training is ignored and sets no flag.
- Once an LTF mark is accepted, both kinds of mark are ignored until every
  chain is done. The model ends that window 1,600 samples after the LTF mark
  (1,024 LTF samples and 4,032 cycles). The vectors keep every mark out of the
  window from 1,024 to 1,664 samples after an accepted LTF mark, so the exact
  cycle of ``status_done`` never changes an expected result.
- With no LTF mark, the packet aborts on sample 1,536 after the detect mark.
- With no tone used, ESTIMATE and TONES both keep their values.
- The floating-point ratio leaves out a tone whose H(-k) is exactly zero. The
  vectors use the fixed-point ratio only.

Channel and impairments
-----------------------

``packet.py`` builds the non-HT duplicate preamble at 160 MS/s from the tone
tables: ten STF periods carrying the factor sqrt(13/6) (so that STF and LTF
have equal power), GI2 and two LTF symbols, the L-SIG as 416 BPSK tones with
a 128-sample guard, and QPSK data symbols of the same form. Each chain then
applies, in this order:

- a multipath channel of a few taps, delays up to 24 samples (150 ns) and an
  exponential power profile of 6 samples, drawn per chain and packet
- the carrier offset, common to all chains
- CW jammers, each a complex tone at any frequency with its own power and
  phase per chain, set by the signal-to-jammer ratio at that antenna
- white noise at the stated SNR
- the imbalance r = alpha x + beta conj(x), alpha = (1 + g e^{-j theta}) / 2,
  beta = (1 - g e^{j theta}) / 2, whose ideal coefficient is
  w = beta / conj(alpha)
- a gain that sets the packet's composite rms to the stated level, then
  rounding and clipping to 16 bits

A level in dBFS is the rms of the complex sample, sqrt(E[I^2 + Q^2]),
against 32,768. The image rejection after correction is
``|alpha - w conj(beta)|^2 / |beta - w conj(alpha)|^2`` in dB.

.. list-table::
   :header-rows: 1

   * - parameter
     - range
   * - gain error
     - +-1.5 dB
   * - phase error
     - +-15 degrees
   * - carrier offset
     - +-20 kHz, which is +-3.4 ppm at 5.9 GHz and +-3.9 ppm at 5.15 GHz,
       for the full rejection, and up to +-40 ppm (285 kHz at 7.125 GHz)
       where the gain window is studied
   * - composite level
     - -25 to -10 dBFS
   * - SNR
     - 15 to 40 dB
   * - jammers
     - one or two, SJR 0 to -15 dB

Test vectors
------------

``python3 model/gen_cases.py`` rewrites every case under ``tests/cases``
(``python3 model/gen_cases.py short`` just one). Each case has three files,
and the first line of each says that it is generated and must not be edited
(a ``//`` comment in the hex files, which ``$readmemh`` skips). With
``--revision b0 --out DIR`` the generator writes every case with the B0
floor of the ratio lanes, and the B0 case ``floor`` as well; ``make
b0-sources`` puts them under ``build/b0/tests/cases``.

``stim.hex`` has one line per valid sample of the stream, which the testbench
drives one every seven cycles. A line is 65 hex digits. The first digit holds
the marks (bit 0 ``timing_pkt_detect``, bit 1 ``timing_ltf_start`` on this
sample) and the other 64 are ``rx_data[255:0]``, so chain 7 comes first and
chain 0 last, each with I in the upper 16 bits.

``expect.hex`` has 26 lines per packet outcome, in the order of the outcomes.
An outcome is a packet that completed or aborted. A detect mark that restarts
a packet adds no outcome. Every line shows the state after the outcome, so a
chain whose gain left its window shows the estimate and tone count it kept.

.. list-table::
   :header-rows: 1

   * - lines
     - digits
     - content
   * - 8
     - 8
     - ESTIMATE of chains 0 to 7, I in [31:16], Q in [15:0]
   * - 8
     - 2
     - TONES of chains 0 to 7
   * - 8
     - 24
     - committed peak map of chains 0 to 7, bit t for tone t
   * - 1
     - 24
     - the mask
   * - 1
     - 2 or 4
     - flags: bit 0 no tone used, bit 1 packet aborted, bit 8 + c the gain
       window of chain c (four digits only when one of these is set)

An aborted packet repeats the state before it, as the interface requires.
``params.txt`` lists the register settings the case assumes (DET_THRESHOLD and
CONTROL, which the testbench must write before the first packet), the
impairments of every packet and chain with the true w, each mark's sample
number, and for each outcome the estimates with their image rejection. Where a
mask applied, it also gives the rejection that the same chain reaches without
avoidance.

.. list-table::
   :header-rows: 1

   * - case
     - samples
     - outcomes
     - content
   * - ``short``
     - 3,328
     - 1
     - one clean packet on a flat channel
   * - ``workload``
     - 15,884
     - 4
     - four packets with gaps, eight different imbalances, multipath, offsets
       from -20 to +20 kHz, one packet with a jammer on every chain, one at
       -10 dBFS whose false peaks the vote masks in part
   * - ``jammer``
     - 9,904
     - 3
     - a jammer on chains 0 to 4 (masked), one on chain 6 alone (below the
       vote), two jammers on every chain
   * - ``marks``
     - 24,004
     - 9
     - detect at periods 0 to 4, a restart, and LTF marks one sample late,
       early off the grid, late past the timeout, missing, a period early
       (accepted, and every chain's gain leaves its window) and twice
   * - ``deepfade``
     - 3,328
     - 1
     - chain 3 faded to about 1 LSB at STF tones 10 and 85
   * - ``offset``
     - 16,464
     - 5
     - carrier offsets of 0, +156.25, +20, -20 and -230 kHz, SNR 30 dB; the
       gain window flags chains 0 to 5 and 7 at 156.25 kHz and every chain at
       -230 kHz
   * - ``weak``
     - 3,328
     - 1
     - inputs from -30 to -45 dBFS, below the specified -25 dBFS, so that the
       low bits of the channel words and gain sums reach the normalizations
   * - ``edge``
     - 3,328
     - 1
     - jammers on STF tones 91 to 94 and 52 on every chain, which mask those
       tones and their mirrors and leave tone 95 as the last used tone

Every case uses DET_THRESHOLD 0x400 and vote threshold 2. In ``deepfade``,
chain 3 reaches 36.0 dB with both faded tones in the mean and 56.1 dB without
them.

Residual image
--------------

Each row of the tables below is 100 packets on one chain, run with the
command above the table. Unless a row says otherwise a packet has gain error
1 dB, phase error 10 degrees, SNR 30 dB, level -15 dBFS, a carrier offset
drawn from +-20 kHz, a four-tap channel and no jammer. The mask is the chain's
own peak map with its mirrors, at DET_THRESHOLD 0x400. We give the median and
the 10th percentile of the image rejection after correction. The fixed-point
estimator agrees with the floating-point one to within one LSB of w, and so
to 0.1 dB in every row.

Imbalance (``python3 model/study.py imbalance``). The rejection after
correction does not depend on the imbalance.

=======  =========  =========  ============  =========  ============  =========
gain dB  phase deg  before dB  float median  float 10%  fixed median  fixed 10%
=======  =========  =========  ============  =========  ============  =========
0.25     1.0        35.5       48.1          35.9       48.1          35.9
0.25     5.0        26.8       44.8          36.4       44.8          36.4
0.25     15.0       17.6       43.1          35.7       43.1          35.7
0.75     1.0        27.1       44.7          35.9       44.7          35.9
0.75     5.0        24.2       46.5          35.3       46.5          35.3
0.75     15.0       17.2       46.3          36.4       46.3          36.4
1.5      1.0        21.3       45.7          36.5       45.7          36.5
1.5      5.0        20.3       47.4          37.3       47.4          37.3
1.5      15.0       16.1       45.0          35.2       45.0          35.1
=======  =========  =========  ============  =========  ============  =========

Noise (``python3 model/study.py snr``).

======  ============  =========  ============  =========
SNR dB  float median  float 10%  fixed median  fixed 10%
======  ============  =========  ============  =========
15      36.2          28.6       36.2          28.6
20      38.8          30.0       38.8          30.0
25      42.4          32.9       42.5          32.9
30      43.9          35.8       43.9          35.8
35      47.8          35.5       47.8          35.4
40      49.3          37.7       49.3          37.6
======  ============  =========  ============  =========

Level (``python3 model/study.py level``, SNR 35 dB). The largest R and H
components over the 100 packets show the word widths in use.

==========  ==========  ==========  =====  ============  =========  ============  =========
level dBFS  max R part  max H part  rms H  float median  float 10%  fixed median  fixed 10%
==========  ==========  ==========  =====  ============  =========  ============  =========
-25         1714        342         178    49.3          38.1       49.3          38.1
-20         3095        614         316    44.7          35.9       44.7          35.8
-15         5486        1070        562    46.1          36.2       46.1          36.2
-10         9552        1821        990    44.6          36.4       44.6          36.4
==========  ==========  ==========  =====  ============  =========  ============  =========

Carrier offset (``python3 model/study.py cfo``, offset of either sign).

==========  ============  =========  ============  =========
offset kHz  float median  float 10%  fixed median  fixed 10%
==========  ============  =========  ============  =========
0           53.3          46.0       53.3          46.0
5           49.0          37.9       49.0          37.9
10          45.5          36.1       45.5          36.1
20          41.2          33.1       41.2          33.1
50          33.7          25.1       33.7          25.2
100         28.0          18.3       28.0          18.3
200         8.4           0.7        8.4           1.1
==========  ============  =========  ============  =========

Carrier offset over the 802.11 range (``python3 model/study.py range``,
offset of either sign, fixed-point estimator). "without" is the packet's own
estimate. "with" applies the gain window: a flagged packet keeps the estimate
of an earlier packet of the same chain with an offset drawn from +-20 kHz, as
the chain would.

==========  ==============  ===========  ===========  ========  =========
offset kHz  without median  without 10%  with median  with 10%  flagged %
==========  ==============  ===========  ===========  ========  =========
0           52.0            44.0         52.0         44.0      0
10          45.2            36.9         45.2         36.9      0
20          41.3            33.9         41.3         33.9      0
30          38.0            30.2         38.0         30.2      0
40          33.5            24.8         33.5         24.8      0
50          34.3            25.0         34.3         25.0      0
60          31.1            23.0         32.5         23.0      9
75          28.7            20.9         44.3         34.2      100
100         27.6            19.3         45.6         34.0      100
125         18.1            10.0         43.3         35.2      100
140         19.4            12.4         46.3         34.6      100
150         17.0            11.0         46.7         36.1      100
156.25      2.5             -1.2         44.9         31.2      97
160         16.7            11.2         45.6         37.0      100
170         13.8            5.6          44.4         35.9      100
180         9.5             3.3          43.6         34.1      100
185         9.0             2.3          43.7         33.3      99
190         12.3            2.2          12.3         2.2       0
195         11.3            3.6          31.8         3.6       53
200         10.7            3.1          43.2         35.8      100
210         10.0            5.5          47.6         34.7      100
225         8.8             5.0          43.9         35.7      100
250         0.6             -2.1         44.8         36.6      100
275         2.8             -1.9         45.3         35.2      100
300         -0.4            -3.7         46.4         33.0      100
==========  ==============  ===========  ===========  ========  =========

Around the cancellation of the LTF sum (``python3 model/study.py cancel``),
with the columns of the table above.

======  ==========  ==============  ===========  ===========  ========  =========
SNR dB  offset kHz  without median  without 10%  with median  with 10%  flagged %
======  ==========  ==============  ===========  ===========  ========  =========
15      150         10.0            4.9          35.6         28.8      100
15      153         6.2             0.9          35.4         26.4      100
15      156.25      1.1             -2.4         31.7         0.9       67
15      159.5       7.8             2.5          36.2         26.3      99
15      162.5       10.4            4.8          34.4         25.8      100
20      150         13.2            7.1          40.4         30.1      100
20      153         10.1            4.1          39.9         32.0      100
20      156.25      0.2             -1.8         36.7         -0.1      79
20      159.5       12.0            6.3          40.0         29.0      100
20      162.5       13.6            9.1          38.9         31.4      100
25      150         14.3            9.5          43.1         33.9      100
25      153         13.4            9.4          45.8         34.9      100
25      156.25      1.4             -1.0         42.8         29.3      95
25      159.5       14.0            9.1          42.6         34.0      100
25      162.5       15.6            9.6          42.1         34.5      100
30      150         16.3            10.4         43.6         34.1      100
30      153         15.3            10.6         43.7         34.1      100
30      156.25      1.4             -1.4         43.9         31.4      96
30      159.5       15.7            9.6          46.4         35.6      100
30      162.5       15.3            8.7          43.2         35.8      100
40      150         18.6            12.2         49.4         35.9      100
40      153         17.5            12.5         44.8         36.1      100
40      156.25      2.2             -2.0         47.5         36.6      100
40      159.5       18.0            9.5          46.4         37.3      100
40      162.5       16.0            8.5          48.0         35.4      100
======  ==========  ==============  ===========  ===========  ========  =========

Gain over the specification's ranges (``python3 model/study.py window``).
Gain, phase, level, SNR, an offset within 20 kHz and a channel of one to six
taps are drawn from their ranges, and a row fixes some of them or adds one or
two jammers on STF tones. A packet whose jammer the detector missed is outside
the ranges and is drawn again. The columns give the least, median and largest
\|g\| and the number of packets whose gain left the window.

====================  =======  ==============  =====  ======  ====  =======
range                 packets  jammers missed  least  median  most  flagged
====================  =======  ==============  =====  ======  ====  =======
all ranges at random  100      0               3.55   3.69    3.79  0
20 kHz, SNR 15 dB     100      0               3.63   3.72    3.85  0
-25 dBFS, SNR 15 dB   100      0               3.61   3.68    3.78  0
1.5 dB, 15 degrees    100      0               3.61   3.67    3.77  0
jammers, SJR 0 dB     100      0               3.63   3.69    3.82  0
jammers, SJR -15 dB   100      10              3.63   3.69    3.79  0
====================  =======  ==============  =====  ======  ====  =======

Second fit of g (``python3 model/study.py refit``, gain 1.5 dB, phase 15
degrees). The bias is ``|mean(w_est - w)| / |w|``. The second pass fits g again
after taking the image of the first estimate out of R, and recomputes w.

========================  =======  =========  =============  ===============
channel                   bias dB  median dB  bias dB refit  median dB refit
========================  =======  =========  =============  ===============
flat, 40 dB               -51.9    65.6       -42.9          58.4
multipath, 40 dB          -46.5    52.8       -44.8          52.5
multipath, 40 dB, 20 kHz  -23.3    38.5       -23.9          39.3
multipath, 25 dB          -31.5    40.8       -31.3          41.7
========================  =======  =========  =============  ===============

Jammers (``python3 model/study.py jammer``). A jammer sits either on a random
STF tone or at any frequency within +-75 MHz. "masked" is the mean number of
tones taken out.

======  ======  ======  ===============  ============  ============  =========
jammer  SJR dB  masked  no avoid median  no avoid 10%  avoid median  avoid 10%
======  ======  ======  ===============  ============  ============  =========
tone    0       2.0     16.9             -1.0          44.3          36.8
tone    -5      2.0     17.9             6.7           45.9          35.2
tone    -10     2.0     14.5             6.9           46.2          37.8
tone    -15     2.0     15.3             8.6           45.9          37.1
any     0       0.4     29.3             16.8          32.5          21.0
any     -5      0.5     24.7             10.5          31.1          16.0
any     -10     0.5     19.9             5.7           23.4          7.6
any     -15     0.6     13.9             4.5           16.0          5.9
======  ======  ======  ===============  ============  ============  =========

Jammer off the tone grid (``python3 model/study.py offset``, SJR -10 dB). The
offset is in STF tone spacings (1.25 MHz). The last two columns add a limit
that leaves tones with ``|rho|`` above 0.5 out of the mean. The limit is not in
the A0 arithmetic.

======  ======  ===============  ============  ============  =========  ============  ===========
offset  masked  no avoid median  no avoid 10%  avoid median  avoid 10%  limit median  limit 10%
======  ======  ===============  ============  ============  =========  ============  ===========
0.0     2.0     14.5             6.9           44.1          36.8       44.4          39.1
0.05    2.0     14.1             5.8           26.7          17.8       36.7          31.9
0.1     2.0     13.7             2.6           26.9          19.2       37.2          32.7
0.2     0.0     12.1             1.6           12.1          1.6        18.1          10.9
0.3     0.0     11.7             -7.2          11.7          -7.2       19.6          10.7
0.4     0.0     26.7             16.0          26.7          16.0       37.5          31.4
0.5     0.0     21.4             11.8          21.4          11.8       30.3          20.5
======  ======  ===============  ============  ============  =========  ============  ===========

The B0 floor of the ratio lanes (``python3 model/study.py floor``) is chosen
in the B0 section of the ratio unit's notes.

Detector threshold (``python3 model/study.py detector``, 100 packets at SNR
25 dB for the signal, 100 with one jammer on an STF tone for each SJR). The
columns give the largest signal tone power, the share of signal tones over
the threshold, and the share of jammers found.

==========  =========  ==========  ===================  ====================  ======================
level dBFS  threshold  signal max  signal tones over %  jammer SJR 0 found %  jammer SJR -15 found %
==========  =========  ==========  ===================  ====================  ======================
-25         0x200      61          0.00                 99                    100
-25         0x300      61          0.00                 6                     100
-25         0x400      61          0.00                 0                     100
-25         0x600      61          0.00                 0                     0
-25         0x800      61          0.00                 0                     0
-20         0x200      170         0.00                 100                   100
-20         0x300      170         0.00                 100                   100
-20         0x400      170         0.00                 100                   100
-20         0x600      170         0.00                 100                   100
-20         0x800      170         0.00                 51                    100
-15         0x200      468         0.00                 100                   100
-15         0x300      468         0.00                 100                   100
-15         0x400      468         0.00                 100                   100
-15         0x600      468         0.00                 100                   100
-15         0x800      468         0.00                 100                   100
-10         0x200      1664        35.09                100                   100
-10         0x300      1664        13.07                100                   100
-10         0x400      1664        2.82                 100                   100
-10         0x600      1664        0.04                 100                   100
-10         0x800      1664        0.00                 100                   100
==========  =========  ==========  ===================  ====================  ======================

Findings
--------

- The image term in H (O1) is handled. On a flat channel at 40 dB SNR the
  rejection is 65.6 dB.
- The scale of R against H (O2) no longer matters. The rejection stays
  between 44.6 and 49.3 dB over the 15 dB of input level.
- A carrier offset (O3) no longer collapses the estimate inside +-20 kHz.
  What remains is a bias that grows with the offset, 6.8% of w at 20 kHz,
  and it is not in g. It comes from the inter-carrier leakage of the offset
  in the LTF channel estimate, where one tone spacing is 312.5 kHz, and a
  second fit of g does not remove it.
- Beyond 20 kHz the rejection falls steadily, to 28.7 dB at 75 kHz and
  17.0 dB at 150 kHz, and collapses where a training sum cancels: to 2.5 dB
  at 156.25 kHz (the two LTF symbols) and 0.6 dB at 250 kHz (the five STF
  periods). The gain window (R1) never flags within the specification's
  ranges, where \|g\| stays between 3.55 and 3.85, and flags every packet
  from 75 to 180 kHz and from 200 to 300 kHz, which then keep about 44 dB.
- The window starts to flag at about 60 kHz. Between 30 and 60 kHz the new
  estimate, 31 to 38 dB, is written although the kept one would be better,
  because a narrower window would come too close to the spread of \|g\| at
  20 kHz and the error of its arithmetic.
- Two gaps remain. Near 190 kHz \|g\| passes back through its nominal value,
  the window flags no packet there and half of them at 195 kHz, and the
  estimate reaches about 12 dB. At exactly 156.25 kHz H is noise and \|g\|
  random, and the window flags 67% of packets at SNR 15 dB, 79% at 20 dB and
  96% at 30 dB, against 99 to 100% at 3 kHz either side. The coherence
  \|NG\|^2 / (DG sum \|R\|^2), near 1 for a real channel and near 1/96 for
  noise, is a candidate for the second gap. It needs a third sum in the gain
  pass and has not been tried.
- We keep a single pass. The fit of g biases w by less than -45 dB of ``|w|``
  at 40 dB SNR, and the second pass changes no row by more than its scatter.
- The 10th percentile stays near 36 dB even at 40 dB SNR. With no offset it
  is 46 dB at 30 dB SNR, so the offset is its main cause. Tones in a deep fade,
  whose ratio has a near-zero denominator, add to the tail, as the
  ``deepfade`` case shows.
- We recommend a DET_THRESHOLD reset value of 0x400 with the vote threshold
  of 2 that CONTROL already resets to. It finds a jammer on an STF tone at
  SJR -15 dB over the whole level range, and at SJR 0 dB from about -22 dBFS
  up. At -10 dBFS, 2.8% of signal tones lie above it, and with the chains
  taken as independent a tone is then masked when two of eight agree, for
  2.0% of tones (0.15% at vote threshold 3). The reset value 0x4000 finds
  jammers only in the top few dB of the range. No single value finds an
  SJR 0 dB jammer at -25 dBFS without marking a third of the signal tones at
  -10 dBFS as peaks, so software should scale DET_THRESHOLD with the receive
  gain.
- A jammer between STF tones is nearly invisible to the detector, because
  the five-period average cancels it (exactly at 0.2 and 0.4 tone spacings).
  It still leaks across the unwindowed LTF transform into H over tens of
  tones. At SJR -10 dB and any frequency the median rejection is only 23 dB.
  A limit on ``|rho|`` recovers part of it.

Word widths
-----------

The STF sums need 19 bits and the LTF sums 17, so the FFT input stays below
2^18 and the 24-bit words cannot overflow. At the specification's levels an R
component reaches 9,552 without a jammer (15 bits with sign) and about 51,000
with an on-tone jammer at -10 dBFS (17 bits). No input can take it past
5 x 32,768 x sqrt(2), about 231,700 (19 bits). The tone power takes the top
16 of the 24 bits, so at -25 dBFS a signal tone's power is at most 61, while
the threshold of 0x400 is well resolved.

H is the only narrow path. At -25 dBFS its rms is 178, so C holds about
8 bits of magnitude in its 16-bit fields, and a 20 dB fade leaves about
5 bits. An H component reaches 2 x 10,362 (about 20,700) for a CW at the
top of the range, so the 16-bit saturation of the smoother is not reached
within it.

Self-tests
----------

``python3 model/test_model.py`` runs every test and ends with a count line
(``python3 -m pytest model`` runs the same functions). They check the sign
tables and sizes against ``rtl/iqc_pkg.sv``, the FFT bit for bit against a
plain loop version of the butterfly and within 4 LSB against the DFT,
including full-scale inputs, the averager layout, the detector's floor and
strict compare, the smoother's hold, ends, saturation and memory C layout,
the vote's mirror and its threshold 0, the compensator's rounding and
saturation, the fixed-point ratio against the floating-point one, the edges
of the gain window, whole packets through one chain and the top, a stream in
which every chain keeps its coefficient at 156.25 kHz, and the sequencer's acceptance,
abort, restart and ignore rules. The last test reads every ``stim.hex`` back,
runs the model on it and compares the result with ``expect.hex``.
