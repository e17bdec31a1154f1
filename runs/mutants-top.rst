Mutants of the top
==================

The sign-off command draws its mutants for ``iqc_top`` over every module of
the design, so the draw differs from the partition's, which catches 26 of 30
(``runs/signoff-chain-2.rst``). For the top it caught 24 of 30 against a bar
of 26::

  signoff run signoff/iqc_top.toml --only mutants -j 4
  fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The first run compared each estimate with the model within 2 LSB per
component. The RTL equals the model bit for bit, so the bench now compares the
estimates exactly, but the second run gave the same count: none of the six
survivors changes an estimate in the packets of the bench.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - why no run fails, as far as we have read the RTL
   * - 0
     - ``iqc_ratio_fetch.sv:449``, bit 5 of the channel magnitude OR stuck at 0
     - the magnitude only picks the normalization of a deep fade, and no tone
       of the bench has bit 5 as its highest set bit; a test needs a tone with
       a channel between 32 and 63 LSB
   * - 5
     - ``iqc_ratio.sv:164``, ``if (start)`` stuck at 1 in the gain-mode logic
     - not analysed
   * - 8
     - ``iqc_chain.sv:169``, the FFT's done strobe left out of its clock-gate
       enable
     - busy covers the done cycle in every packet of the bench; the enable
       matters only for a done without busy
   * - 16
     - ``iqc_ratio_mac.sv:23``, bit 0 of a partial-product XOR stuck at 1
     - not analysed; the estimates stay exact, so the bit is likely cut off
       by the rounding of the sum
   * - 24
     - ``iqc_reset_sync.sv:13``, the synchronizer's second flop never reset
     - the bench holds the reset for many cycles, so the first flop clears
       the second before the release
   * - 25
     - ``iqc_sram_128x64.sv:11``, an FFT bank's chip enable stuck at 1
     - an idle read of a single-port SRAM changes nothing that the FFT
       reads; the command's rule that sets such mutants aside did not settle
       it
   * - 91
     - ``iqc_ratio_lane.sv:213``, ``gain_previous`` inverted
     - not analysed
   * - 107
     - ``iqc_fft_control.sv:111``, ``|result_pending`` stuck at 0
     - not analysed

Survivors 91 and 107 are in the control draw, which passes. The miss stands in
``signoff/pending`` until the bench has tests for survivors 0, 5, 16 and 91.
