Ratio estimator arithmetic
==========================

The ratio estimator ``iqc_ratio`` turns the STF tones in S and the smoothed
channel in C into the image coefficient w. It makes two passes over the used
tones. The gain pass sums R conj(S H) and \|S H\|^2, from which we form the
inverse common gain q = 1/g and the phase factor phi = conj(g)/g, and check
\|g\| against a window. The ratio pass divides the image part of each tone
by its denominator and sums the ratios. The sum over the tone count is the
estimate. Dividing the formula of the specification through by g gives the
form that we compute::

    rho(k) = (q R(k) - S(k) H(k)) / ((phi conj(S(-k)) - m(k) S(k)) conj(H(-k)))

All arithmetic is on integers. The function ``estimate`` in
``model/iqc_model/ratio.py`` computes the same bits and is the reference for
the unit bench.

Notation
--------

- x >> n is the arithmetic right shift (floor), and x << n the left shift.
- sat\ :sub:`n`\ (x) clips x to the range of an n-bit two's complement number.
- rsb\ :sub:`n`\ (x, y) is the number of redundant sign bits that two n-bit
  numbers have in common, the smaller of the two counts. It is at most n - 1,
  which is also its value for 0 and -1.
- lz\ :sub:`n`\ (x) is the number of leading zeros of an unsigned n-bit x, at
  most n - 1.
- A complex operation acts on both components, and every product is exact.

Operands
--------

.. list-table::
   :header-rows: 1

   * - value
     - source
     - used as
   * - R(k), tone t
     - S word t, bits [55:32] and [23:0]
     - Rc = sat\ :sub:`20`\ (R) per component
   * - H(k), H(-k)
     - C word i / 2, half i mod 2, i the LTF tone at the frequency of tone t
       and 415 - i for the mirror
     - 16-bit I and Q
   * - mg(t)
     - C word 208 + t / 2, bits [7:0] for even t, [39:32] for odd t
     - bits [5:0] as a signed number
   * - sigma(k), sigma(-k)
     - ``STF_SIGN`` bits t and 95 - t
     - +1 or -1

The five summed STF periods bound every FFT output below 2^18, so the clip of
R to 20 bits never acts on a tone that the chain writes. The smoother writes mg
from -16 to 16, which bits [5:0] hold.

Gain pass
---------

For each used tone, in increasing t:

- P = sigma(k) ((Hr - Hi) + j (Hr + Hi)), 18 bits.
- NG += Rc conj(P), that is NGr += Rcr Pr + Rci Pi and NGi += Rci Pr - Rcr Pi,
  44 bits.
- DG += Pr^2 + Pi^2, 40 bits unsigned.
- The channel magnitudes Hr xor sign and Hi xor sign, 15 bits each, are ORed
  into one word. e_H is its leading-zero count, 15 when it is zero.

Then g = NG / DG in the formula of the specification.

Gain setup
----------

.. list-table::
   :header-rows: 1

   * - step
     - definition
     - bits
   * - normalized NG
     - s_G = rsb\ :sub:`44`\ (NG), n = (NG << s_G) >> 26
     - 18 + 18
   * - normalized DG
     - t_D = lz\ :sub:`40`\ (DG), d = (DG << t_D) >> 22
     - 18 unsigned
   * - phase factor
     - phi = sat\ :sub:`18`\ (core(N = conj(n), D = n << 12))
     - 18 + 18, 16 fraction bits
   * - inverse gain
     - Qf = core(N = d, D = n << 12)
     - 21 + 21
   * - normalized inverse
     - s_q = rsb\ :sub:`21`\ (Qf), q = (Qf << s_q) >> 4
     - 17 + 17
   * - R scale
     - e_R = clip(e_H + s_G - t_D - s_q + 2) to -20 ... 20
     - 6

core() is the tone core below. With these values q 2^(e_R - 18) is
2^e_H / g. Beyond +-20 every R saturates or vanishes alike, so the clip of
e_R changes nothing.

Gain window
-----------

R sums five STF periods and H two LTF symbols, so a packet without carrier
offset has \|g\| = 2.5 sqrt(13/6), about 3.68, whatever its level and
channel, and the imbalance moves it by a few percent at most. A carrier offset f scales the LTF sum by cos(pi f 3.2 us) and
the STF average by sin(5x) / (5 sin x) with x = pi f 0.8 us, so \|g\| grows
without bound towards 156.25 kHz, where the two LTF symbols cancel, and falls
to zero at 250 kHz, where the five STF periods do. The gain setup compares
\|g\| with 3.0 to 4.5 from the values that it already forms:

.. list-table::
   :header-rows: 1

   * - step
     - definition
     - bits
   * - magnitudes
     - a = ((nr xor nr[17]) >> 11) mod 2^6, b the same of ni
     - 6 + 6
   * - magnitude of n
     - m = max(a, b) + (min(a, b) >> 2) + (min(a, b) >> 3)
     - 7
   * - exponent
     - j = s_G - t_D
     - 7 signed
   * - scaled magnitude
     - s = m << (2 - j), for j from 0 to 2
     - 9
   * - top of d
     - e = d >> 12
     - 6
   * - outside
     - j < 0, or j > 2, or s < e + (e >> 1), or s > 2 e + (e >> 2)
     - 1

nr xor nr[17] is the ones' complement magnitude. Because \|NG\| / DG is
\|n\| / d 2^(4 - j) and n has no redundant sign bit, only j from 0 to 2 can
reach the window, and s / e is then \|g\| / 2. m reads 2.8% low to 6.8% high
with the angle of n, and the cut to six bits adds up to about 3%, so a packet
passes for sure with \|g\| from 3.18 to 4.16 and fails for sure below 2.74
or above 4.82. Over the specification's ranges the model gives \|g\| from
3.55 to 3.85 (note "Reference model", study ``window``).

m, the test on j and 2 - j are registered while lane 0 divides, and the
result is taken in the cycle that forms the ratio pass operands, so the
window adds no cycle.
NG, DG and both shifts hold still from the end of their normalization until
the ratio pass clears the sums.

Ratio pass
----------

For each used tone, in increasing t:

.. list-table::
   :header-rows: 1

   * - value
     - definition
     - bits
   * - Rs
     - sat\ :sub:`21`\ (floor(Rc 2^e_R))
     - 21 + 21
   * - Hs, Hms
     - H(k) << e_H, H(-k) << e_H, which cannot overflow
     - 16 + 16
   * - Ps
     - sigma(k) ((Hsr - Hsi) + j (Hsr + Hsi))
     - 18 + 18
   * - A
     - sigma(-k) ((phir + phii) + j (phii - phir)) - sigma(k) mg 2^12 (1 + j)
     - 20 + 20
   * - D
     - A conj(Hms)
     - 36 + 36
   * - N
     - sat\ :sub:`22`\ (((Rs q) >> 14) - 16 Ps)
     - 22 + 22
   * - rho, norm_shift
     - core(N, D)
     - 21 + 21, 7

A is 2^16 (phi conj(S(-k)) - m(k) S(k)). N is the image part q R - S H with
4 fraction bits and D the denominator with 16, both in units of Hs. The ratios
are summed exactly and counted.

Tone core
---------

The core divides a 22-bit N by a 36-bit D as N conj(Dn) (1 / \|Dn\|^2), with
the real power \|Dn\|^2 normalized and its reciprocal taken by the digit
recurrence.

.. list-table::
   :header-rows: 1

   * - step
     - definition
     - bits
   * - normalized D
     - s = rsb\ :sub:`36`\ (D), Dn = (D << s) >> 18
     - 18 + 18
   * - power
     - Y = Dnr^2 + Dni^2
     - 36 unsigned
   * - power shift
     - l = 0, 1 or 2 for the first of Y[35], Y[34], Y[33] that is set, else 3
     - 2
   * - divisor
     - v = ((Y << l) >> 18) mod 2^18
     - 18
   * - reciprocal
     - r = recip(v), about 2^32 / v
     - 16 unsigned
   * - product
     - M = N conj(Dn), Mr = Nr Dnr + Ni Dni, Mi = Ni Dnr - Nr Dni
     - 41 + 41
   * - scaled product
     - Mt = sat\ :sub:`22`\ (floor(M 2^(s + l - 24)))
     - 22 + 22
   * - ratio
     - rho = (Mt r) >> 16
     - 21 + 21
   * - normalization shift
     - norm_shift = 2 s + l
     - 7

rho is 2^28 N / D within the error of the reciprocal. A ratio tone therefore
comes out with 16 fraction bits. Mt clips a ratio component beyond 2^21 / v,
which lies between 8 and 16, and a zero D gives rho = 0. norm_shift is the
leading-zero count of \|D\|^2 in a 72-bit field: \|D\|^2 lies in
[2^(71 - norm_shift), 2^(72 - norm_shift)), apart from the truncation of Dn,
and a zero D gives 73.

Reciprocal
----------

The divisor v lies in [2^17, 2^18), and d = v / 2^18 in [1/2, 1). The
recurrence computes 1 / (4 d) as eight radix-4 digits from {-2 ... 2}.

- The residual is kept as a sum word and a carry word of 21 bits each, with
  18 fraction bits. It starts as sum = 2^16 (one quarter) and carry = 0.
- The estimate is the top 7 bits of 4 sum plus the top 7 bits of 4 carry,
  added modulo 2^7 and read as a signed number of sixteenths.
- The digit q is 2, 1, 0, -1 or -2 for the first threshold of the table that
  the estimate reaches, from the row v[16:14].
- The next residual is the 3:2 compression of 4 sum, 4 carry and -q v, all
  modulo 2^21. For q > 0 the multiple is inverted and its +1 enters the low
  bit of the new carry word, which is free.
- The quotient is Q = 4 Q + q. On-the-fly conversion keeps Q and Q - 1, so no
  carry-propagate adder is needed, and r = Q mod 2^16.

.. list-table:: Digit thresholds in sixteenths
   :header-rows: 1

   * - v[16:14]
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 2 from
     - 12
     - 14
     - 15
     - 16
     - 18
     - 20
     - 20
     - 24
   * - 1 from
     - 4
     - 4
     - 4
     - 4
     - 6
     - 6
     - 8
     - 8
   * - 0 from
     - -4
     - -6
     - -6
     - -6
     - -6
     - -6
     - -8
     - -8
   * - -1 from
     - -13
     - -15
     - -16
     - -18
     - -20
     - -20
     - -22
     - -24

Each threshold lies inside the range that keeps \|residual\| <= 2/3 d for
every divisor of its row and every carry-save estimate error below 1/8. For
every v, \|r - 2^32 / v\| < 2/3, so r has about 14.6 significant bits. The
unit bench checks all 2^17 divisors against the model bit for bit.

Mean and result
---------------

With c used tones and the ratio sums Sr and Si, the mean is one more pass
through the core, with N = sat\ :sub:`22`\ (S >> 2) and D = (c << 26, 0). It
gives S / c with 16 fraction bits, and each component of the estimate is
sat\ :sub:`16`\ ((mean + 1) >> 1), I in bits [31:16] and Q in [15:0] with 15
fraction bits. ``tones`` is c.

When no tone is counted the mean is not formed. ``done`` and ``no_tone`` rise
together, the estimate keeps its value, and ``tones`` becomes 0.

When \|g\| is outside its window and tones were counted, the mean is formed,
``estimate`` and ``tones`` are written as usual, and ``gain_range`` rises with
``done``. The chain controller then drops them. ``gain_range`` never rises
with ``no_tone``.

Accuracy
--------

We compared the fixed-point w with the floating-point formula on the same
memory contents for 3,200 packets of the chain model, 400 from each of seeds 1
to 8. Each packet was drawn at a level from -30 to -6 dBFS, a gain error to
1.5 dB, a phase error to 10 degrees and an offset to 20 kHz, with 30 dB SNR and
four taps. The chain's own peak map at DET_THRESHOLD 0x400, with its mirrors,
was the avoid mask, and no packet left the gain window. B0 was compared with
the formula over the tones that its floor keeps.

.. list-table::
   :header-rows: 1

   * - revision
     - largest difference
     - largest without a clip
     - median difference
   * - A0
     - 2^-1.0
     - 2^-10.7
     - 2^-15.4
   * - B0
     - 2^-14.2
     - 2^-14.2
     - 2^-15.4

Larger differences come from tones with a denominator near zero, where the
mirror channel H(-k) is a few LSB or the factor phi conj(S(-k)) - m(k) S(k)
nearly cancels. Such a tone magnifies the rounding of q and phi without any
clip, and a larger ratio clips in Mt. The clip left differences of 2^-1.0 and
2^-4.1 in two packets. Of the packets without a clip, one differed by 2^-10.7
with g at 44.8 degrees, where four tones with m(k) = +-1 had a factor of
magnitude 0.012. Another differed by 2^-13.4, nearly all of it from one of
its 56 tones, whose mirror channel had a magnitude of 4.5 LSB against 1,532 at
the strongest tone. The floating-point formula is no better there, because the
ratio of such a tone is far from w in either arithmetic. Each of these tones
has a norm_shift of 23 or more, so B0's floor leaves it out.

Lanes
-----

A lane has one signed 22 x 18 multiplier with an accumulator
(``iqc_ratio_mac``), one reciprocal recurrence (``iqc_recip``) and the
registers of the tones in flight. The multiplier has three register stages
(operands, radix-4 Booth rows reduced to two, final add), so the result of a
product issued in cycle c is in the result register in cycle c + 3. A
product either loads the accumulator, is added to it, or stands alone.

N and D are complex products by three real products each (k1 = c (a + b),
k2 = a (d - c), k3 = b (c + d), real part k1 - k3 and imaginary part
k1 + k2). The operand sums come from the fetch or, for q, are formed once per
packet. A tone takes 14 products and the gain pass 5.

Tones are dealt to the lanes in turn. One shared fetch unit reads S and C
once a cycle at most and writes the operands of a tone into the lane's buffer.
Each of the buffer's six write enables drives a clock gate, so a buffer
register is clocked only when it is written.
In the gain pass lane n is served in cycle n of every 5. In the ratio pass
lane n is served in cycles 5n to 5n + 2 of every 14, with the tone and its
channel word, the mirror channel word and the factor word. A scan looks at one
tone a cycle and holds the next used one ready, so a run of masked tones can
leave a window empty, in which case that lane idles for a frame.

A ratio frame is 14 cycles with one product in each slot.

.. list-table::
   :header-rows: 1

   * - slot
     - product
     - tone
   * - 0 to 2
     - D = A conj(Hms)
     - newest
   * - 3 to 5
     - N before the subtraction of 16 Ps
     - newest
   * - 6
     - Mtr r
     - one frame old
   * - 7, 8
     - Y = \|Dn\|^2
     - newest
   * - 9 to 12
     - M = N conj(Dn)
     - newest
   * - 13
     - Mti r
     - one frame old

Dn is formed in slots 4 to 6 and N in slots 7 and 8. The recurrence is loaded
in slot 11 and takes its eight digits in slots 12 and 13 and 0 to 5 of the
next frame, while the products of the next tone run. The ratio is summed in
slot 2 of the tone's third frame, 30 cycles after its first product. The gain
pass issues its five products in slots 0 to 4 of a 5-cycle frame. The lanes'
frames are staggered, so no two lanes hand a sum to the shared accumulators
in the same cycle.

The inverse gain, phi and the mean go through lane 0 as special tones, whose
N and D come from the control instead of the buffer.

Cycles
------

From ``start`` to ``done`` with n = ceil(96 / LANES) tones a lane:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - gain pass
     - 5 n + 16
   * - normalization of NG and DG
     - at most 12
   * - phi and inverse gain through lane 0
     - 55
   * - normalization of the inverse gain
     - at most 7
   * - ratio pass operands
     - 1
   * - ratio pass
     - 14 n + 42
   * - mean
     - 41
   * - start
     - 1
   * - total
     - at most 19 n + 175

.. list-table::
   :header-rows: 1

   * - LANES
     - bound with 96 used tones
     - longest run in the unit bench
   * - 1
     - 1,999
     - 1,996
   * - 2
     - 1,087
     - 1,084
   * - 3
     - 783
     - 780

The limit is 1,170, which two and three lanes meet and one lane does not.
With fewer used tones each pass still scans all 96. With every tone masked
no mean is formed, and the run takes 274 cycles, the shortest there is (the
unit bench's case "all masked").

Size
----

A trial synthesis of the unit alone at the slow corner, with the chain's
clock and port budgets, gave the counts below. A lane adds about 4,400 cells,
of which the multiplier takes 1,400 and the recurrence 450, and the fetch and
control shared by the lanes take about 4,600.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
   * - 1
     - 8,993
     - 1,436
   * - 2
     - 13,408
     - 2,174
   * - 3
     - 17,755
     - 2,912

The digit step of the recurrence is the longest path of the lane. In the same
synthesis it had 4.5 ps of slack before layout, from the carry-save residual
through the 7-bit estimate, the threshold compare, the multiple select and the
3:2 row.

The gain window came later. In a synthesis of the whole partition with the
flow's script it took iqc_ratio from 13,421 to 13,569 cells, 15 of them
registers, and none of its paths was among the 20 latest.

Hooks for B0
------------

B0 will leave out of the mean every tone whose denominator has no bit set
above a fixed floor. A0 prepares it in each lane:

- ``norm_shift`` is a register that holds 2 s + l of the tone being summed
  from six cycles before until the end of the cycle in which it is summed. A
  floor of \|D\|^2 >= 2^(72 - f) is the test norm_shift < f.
- ``accumulate_enable`` enables the ratio sums and ``count_enable`` the tone
  count. Each is a single net a lane, asserted once a tone in the same cycle,
  and never for the gain sums or the three divisions through lane 0.
- The mean is formed only when the count is not zero. A packet whose tones
  are all left out ends with ``no_tone``, like one with no used tone.
- ``norm_shift`` and both enables carry a keep attribute, because nothing
  reads ``norm_shift`` in A0 and synthesis would otherwise remove it, as it
  did up to ``finish-6``. The two enables are equal, so synthesis gives them
  one net a lane, named ``accumulate_enable``.

D is in units of Hs, and Hs is scaled so that the largest channel of the
packet fills 16 bits. The floor is therefore relative to the packet's
strongest tone.

B0 sets NORM_FLOOR to 16. A tone is summed and counted only while
norm_shift < 16, that is with \|D\|^2 >= 2^56. The strongest tones of a
packet have a norm_shift of 7 to 9, so the floor lies 18 to 27 dB below them.
The test is norm_shift[6:4] = 0, a NAND2 and a NOR2 a lane. In the reference
model, ``estimate``, ``estimate_trace`` and ``estimate_words`` take the floor
as ``norm_floor`` (None for A0), and ``REVISION_FLOOR`` holds the value of each
revision.

The enable's own paths into the sums had 28 to 30 ps of slack in A0, too
little for a gate behind it. The metal fix therefore puts the test's AND2 on
the input of the enable's AND tree with the most slack, the gain-mode flop's
output at a three-input AND that feeds only the enable (54.6 and 50.0 ps).
The test itself reaches the sums through that AND in two cycles, because
norm_shift holds from six cycles before its tone is summed. The lane asserts
in simulation that norm_shift did not change at the edge before a tone is
summed, and the B0 constraints give the paths from norm_shift a multicycle
of two.

We chose the value with the floor sweep of the reference model
(``python3 model/study.py floor``, 100 packets a row, one chain each, seed 1).
The packets of a row are the same for every floor. "default" is the packet of
the other sweeps (gain 1 dB, phase 10 degrees, SNR 30 dB, -15 dBFS, an offset
within 20 kHz, four taps), and "all ranges" draws every impairment from the
ranges of the specification. The rows near +-45 and +-135 degrees keep only
packets whose g lies within 2 degrees of that phase, where tones with
m(k) = +-1 have a denominator near zero. The deep fade is the two-notch
channel of the ``deepfade`` case at a random tone.

.. list-table::
   :header-rows: 1

   * - packets
     - A0 median dB
     - A0 10% dB
     - B0 median dB
     - B0 10% dB
     - tones left out, mean
     - most
   * - default
     - 47.7
     - 38.9
     - 48.5
     - 39.9
     - 2.1
     - 14
   * - all ranges
     - 44.3
     - 33.9
     - 46.1
     - 37.6
     - 3.0
     - 30
   * - flat channel, SNR 40 dB
     - 52.3
     - 43.6
     - 51.9
     - 43.6
     - 1.0
     - 16
   * - g near +-45 degrees
     - 41.7
     - 32.8
     - 44.3
     - 38.4
     - 8.6
     - 26
   * - g near +-135 degrees
     - 33.9
     - 26.3
     - 35.4
     - 28.1
     - 8.0
     - 20
   * - deep fade
     - 27.2
     - 21.5
     - 47.4
     - 41.8
     - 16.3
     - 29

No packet of the sweep lost all its tones. The other floors of the sweep
bracket the choice:

- 32 and above leave out almost nothing, one tone with a zero denominator in
  a deep fade at 48, and change no figure.
- 24 lifts only the deep fade, to 27.2 dB at the 10th percentile.
- 20 lifts the deep fade to 37.5 dB and the packets near +-45 degrees by
  2.3 dB at the 10th percentile, and needs a comparator over five bits.
- 12 leaves out over a quarter of the tones of ordinary packets, costs the flat
  channel 1.0 dB of median and does worse than 16 in the deep fade.

The flat channel at 40 dB SNR, where every tone is clean, gives up 0.4 dB of
median at 16 and keeps its 10th percentile. Every other row gains, the deep
fade by 20 dB.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``start``
     - in
     - one-cycle strobe, S and C are complete
   * - ``mask[95:0]``
     - in
     - avoid mask, stable while ``busy``
   * - ``s_ce``, ``s_addr[6:0]``, ``s_rdata[63:0]``
     - out, out, in
     - read port of S, registered outputs, data taken the cycle after ``s_ce``
   * - ``c_ce``, ``c_addr[7:0]``, ``c_rdata[63:0]``
     - out, out, in
     - read port of C, as for S
   * - ``estimate[31:0]``, ``tones[6:0]``
     - out
     - last estimate and its tone count, held until the next result
   * - ``done``, ``no_tone``, ``gain_range``
     - out
     - one-cycle strobes, ``no_tone`` and ``gain_range`` only with ``done``
       and never together
   * - ``busy``
     - out
     - high from the cycle after ``start`` until the cycle before ``done``

``clear`` aborts a run at once. Neither ``estimate`` nor ``tones`` changes, and
no ``done`` follows.

Reference model
---------------

``model/iqc_model/ratio.py`` provides:

- ``estimate(R, H, mg, mask, w_previous)`` returns ``(w, tones_used,
  no_tone, gain_range)``. R holds the 96 tones of S and H the 416 tones of C
  as complex integers, mg the 96 image factors, and mask is the 96-bit avoid
  mask. w and w_previous are complex integers in units of 2^-15.
- ``estimate_words(s_words, c_words, mask, previous)`` does the same from the
  memory images and returns the estimate word, the tone count and
  ``gain_range``.
- ``gain_outside(n_re, n_im, d_mant, g_shift, d_shift)`` is the gain window
  from n, d, s_G and t_D.
- ``reference(R, H, mg, mask)`` evaluates the formula in floating point.
- ``estimate_trace`` returns every intermediate value for benches.

Unit bench
----------

``tests/unit/ratio_tb.sv`` runs the RTL at the package's LANES against
vectors that ``tests/unit/gen_ratio.py`` writes from the model. It checks the
reciprocal for every divisor and then 43 cases bit for bit, ``gain_range``
included: five packets from the chain model, among them a jammer and a
carrier offset, and synthetic ones with all tones used, some or all masked,
one pair used, extreme and tiny magnitudes, deep fades with a zero channel, a
zero STF, random words in every bit and large and small gains. Sixteen more
put \|g\| within 5% of either edge of the gain window at random angles and
channel scales, and two put it inside the window with equal shifts of NG and
DG. The generator stops unless cases fall on both sides of the window and no
packet of the chain model leaves it. Most synthetic cases have a gain far
from 3.68 and end with ``gain_range``, which leaves their estimates checked
all the same. Each random case is first aborted with ``clear`` part way
through. The memories return random data except in the
cycle after a read. The bench prints the cycles from ``start`` to ``done`` and
checks them against 1,170 for every case with 96 tones when LANES is 2 or 3.
