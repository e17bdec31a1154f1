Training FFT
============

The training FFT ``iqc_fft`` runs one radix-2 butterfly a cycle on the four
single-port banks F0 to F3, with the arithmetic, the bank map and the ports of
the specification. Each cycle it reads the two words of one butterfly and
writes back the two results of the butterfly issued D = 7 cycles earlier. We
split the unit into four blocks:

- ``iqc_fft_control`` counts stages and butterflies, turns them into bank and
  row numbers, and sequences loads, result reads, ``done`` and ``busy``
- ``iqc_fft_twiddle`` holds the quarter-wave table and folds it into C(e) and
  Sn(e)
- ``iqc_fft_crossbar`` holds the bank port registers, the read data registers
  and the operand selection
- ``iqc_fft_butterfly`` is the datapath from the operands to X' and Y'

The crossbar and the butterfly registers belong in the west canyon between the
banks. The control and the twiddle table can sit in the spine half.

Butterfly pipeline
------------------

We count cycles from the one in which a butterfly's reads are on the bank
ports. Every bank input (``ce``, ``we``, address and write data) comes from a
register, and the read data go into a register before any logic, because the
macro's clock-to-output of 218 ps, plus its 10% derate, leaves too little of
the cycle for a multiplexer.

.. list-table::
   :header-rows: 1

   * - cycle
     - registers loaded at the end of the cycle
   * - -2
     - butterfly counter to bank and row of X and Y, and the twiddle index e
   * - -1
     - bank port registers (read)
   * - 0
     - the banks read
   * - 1
     - read data of all four banks
   * - 2
     - X and Y, selected from the four read registers
   * - 3
     - X + Y and X - Y (25 bits), C(e) and Sn(e)
   * - 4
     - eight partial products
   * - 5
     - high and low sums of the real and the imaginary part, X' delayed
   * - 6
     - bank port registers (write), with Y' rounded on the way
   * - 7
     - the banks write

The twiddle factor is split into a signed high byte and an unsigned low byte,
so that the eight products are each 25 x 8 bits. In cycle 5 the two high
products of each part are added, and the two low products together with the
rounding constant 2^14. In cycle 6 the high sum is shifted by 8 and added to
the low sum, and bits [38:15] of the total are Y'. This is the same integer as
``(d C + d Sn + 2^14) >>> 15`` of the specification, so the result is exact.
X' is bits [24:1] of the sum, delayed to cycle 6.

The twiddle index e = (a mod h) << s equals bits [7:0] of a << s, where a is
the address of X. It is carried three cycles and then looked up. The table is
read twice, at m = e[6:0] and at 128 - m, and e[7] selects the quadrant:
C = Q(m), Sn = Q(128 - m) below 128 and C = -Q(128 - m), Sn = Q(m) from 128.

Butterfly order
---------------

Stage s has span h = 256 >> s, so the two words of a butterfly differ in
address bit k = 8 - s. Bit k belongs to one parity group (P0 for even k, P1
for odd k), and the other group is unchanged between X and Y. We call the
parity of that other group the side of the butterfly. The two reads of a
butterfly are on the two banks of its side, and the rule of the bank map holds
when the side alternates from one butterfly to the next and D is odd.

For butterfly counter n = 0 to 255 the control forms an 8-bit index j and
inserts a zero at bit k to get the address of X:

- one bit of j is reserved for the fix-up: bit 0 in odd stages and in stage 8,
  bit 1 in the other even stages, so that it lands on address bit 0 when k is
  odd and on address bit 1 when k is even, that is in the other group
- the remaining seven bits of j are n[7:1], in order
- the fix-up bit is set where needed to make the side equal to n[0]

Each value of n[7:1] selects two butterflies that differ only in the fix-up
bit, and n[0] picks the one with the wanted side, so every butterfly of the
stage comes exactly once. The side is n[0], and the butterfly written in the
same cycle is n - 7, whose side is the opposite one. Reads and writes are
therefore always on four different banks.

Stage turnaround
----------------

The first reads of stage s + 1 cannot overlap the last writes of stage s,
because the banks of the two stages are paired differently. A pair of banks
with equal P1 and a pair with equal P0 always share one bank, so a read of
stage s + 1 would collide with any write of stage s in the same cycle. The
control therefore leaves D idle read cycles after the 256 reads of a stage, and
the first read of stage s + 1 comes one cycle after the last write of stage s.
This also meets the data rule, since every word of stage s is written before
any word of stage s + 1 is read.

The write side is a second copy of the stage and butterfly counters, started
D cycles after the read side, so that it repeats the read order exactly.

Transform length
----------------

With start in cycle 0, the first read is in cycle 4 (start register, counter,
address register, port register). A stage takes 256 + D = 263 cycles, the last
write of stage 8 is in cycle 4 + 8 x 263 + 255 + 7 = 2,370, and ``done`` is
high in the next cycle.

.. list-table::
   :header-rows: 1

   * - figure
     - cycles
   * - butterfly pipeline depth D
     - 7
   * - start to first read
     - 4
   * - stage period
     - 263
   * - start to ``done``, banks idle at start
     - 2,371
   * - start in the cycle after a load, to ``done``
     - 2,376
   * - last load to ``done``, at most
     - 2,377
   * - bound of the timeline
     - 2,420

The overhead over 2,304 butterflies is 67 cycles, 63 of them the nine pipeline
drains. A start that comes while a load is still in flight is held until the
load has written, which costs at most 6 cycles. ``busy`` is high from the cycle
after ``start`` until the last write, and low in the cycle of ``done``.

``busy`` stays high through the cycle of the last bank access of a load, a
read or a transform. A clock gate that is enabled by ``busy``, ``clear``, the
request strobes and ``done`` therefore passes every edge that the unit
needs, including the one that clears ``done``.

Loads
-----

A load in cycle L reads its word in cycle L + 1 when it accumulates, and writes
in cycle L + 6 through the butterfly's adder (X = the stored word or zero,
Y = the load word). The 24-bit components of the sum are written back with no
saturation. A replicated load writes all four banks in cycle L + 6. Time
indices i + 128 q differ in bits 7 and 8, which enter P1 and P0 once each, so
bank b receives the copy with bits 8 and 7 equal to b[0] and b[1] XOR the
parity of i[6:0] in the same group.

The specification allows one load every 7 cycles. The unit accepts one every 6
cycles, because the write of a load is in cycle L + 6 and the next accumulate
reads in cycle L + 7 at the earliest. Replicate and accumulate together are not
used, and an assertion rejects them.

Result reads
------------

A read of bin b in cycle t reads address bitrev9(b), and ``rd_data`` is valid
with ``rd_data_valid`` in cycle t + 4. The value is the localparam
``RD_LATENCY`` of ``iqc_fft``. One read a cycle is accepted. Reads and loads
must not be issued while a transform runs.

Clear
-----

``clear`` resets the counters, the load and read pipelines and the bank enable
registers, so the banks are idle in the cycle after ``clear``. ``busy`` is low
in that cycle and no ``done`` follows. The bank contents are left as they were,
and the next packet loads them afresh.

Checks
------

The RTL asserts the bank rules at run time:

- every bank has at most one user in a cycle (butterfly read X or Y, butterfly
  write X or Y, single read, load write), which covers the read and write rule
  and the replicated load
- the read side and the write side never work on different stages in the same
  cycle, which is the stage order rule
- loads are at least 6 cycles apart, and loads, reads and ``start`` are not
  issued during a transform

The schedule model ``model/fft_schedule.py`` enumerates every bank access of a
transform, of 128 replicated loads and of 512 writes followed by 512
accumulations, and checks the three rules of the bank map word by word. It
exits with status 1 on a violation. Run with ``--order natural`` or
``--depth 8`` it reports thousands of collisions, and with ``--gap 6`` a
collision at the start of every stage. The unit bench compares the bank ports
of every transform with the model's trace, cycle by cycle, so that the proof
applies to the RTL and not only to the model.
