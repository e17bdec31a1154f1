Mutant survivors of both levels
===============================

The sign-off command draws its mutants for each level on its own. The
partition's draw (``signoff/iqc_chain.toml``) plants them in ``u_chain0`` of
the top's bench, and the top's draw (``signoff/iqc_top.toml``) in any module
of the top. The last whole runs of both levels ("Fourth sign-off of the chain
partition, from a clean checkout" and "Third sign-off of the top") left six
survivors in the partition's draw and seven in the top's. One of the thirteen
changes the estimate of some packets, and the jammer run now has such a
packet. The other twelve change nothing that a port of the top can show, for
the reasons below.

.. list-table::
   :header-rows: 1

   * - level
     - survivor
     - change
     - outcome
   * - partition
     - 5 (all)
     - ``iqc_ratio_fetch.sv:145``, the fetch's step number outside the first
       lane window, bit 0 inverted
     - cannot be caught
   * - partition
     - 17 (all)
     - ``iqc_sram_128x64.sv:11``, bit 63 of the write data of bank F0 stuck
       at 1
     - cannot be caught
   * - partition
     - 18 (all)
     - ``iqc_reset_sync.sv:13``, ``meta`` stuck at 1
     - cannot be caught through the top
   * - partition
     - 30 (all)
     - ``iqc_ratio.sv:188``, the GAIN_DIVIDE branch of ``result_step`` taken
       in every state
     - cannot be caught
   * - partition
     - 106 (control)
     - ``iqc_ratio_fetch.sv:284``, ``held_re`` and ``held_im`` loaded in
       every cycle
     - cannot be caught
   * - partition
     - 110 (control)
     - ``iqc_averager.sv:45``, ``take`` ignores ``clear``
     - cannot be caught
   * - top
     - 6 (all)
     - ``iqc_ratio.sv:168``, the IDLE branch of ``gain_mode`` taken in every
       state of ``u_chain1``
     - cannot be caught
   * - top
     - 9 (all)
     - ``iqc_chain.sv:173``, the FFT's ``done`` left out of the clock-gate
       enable of ``u_chain0``
     - cannot be caught
   * - top
     - 24 (all)
     - ``iqc_reset_sync.sv:13``, ``held`` of ``u_chain2`` never reset
     - cannot be caught
   * - top
     - 25 (all)
     - ``iqc_sram_128x64.sv:11``, chip enable of bank F2 of ``u_chain1``
       stuck at 1
     - cannot be caught
   * - top
     - 91 (control)
     - ``iqc_ratio_lane.sv:213``, ``gain_previous`` of lane 1 of
       ``u_chain0`` inverted when it holds
     - caught by ``jammer``
   * - top
     - 92 (control)
     - ``iqc_chain.sv:453``, chip enable of memory C of ``u_chain5`` stuck
       at 1
     - cannot be caught; set aside by the command in the new run
   * - top
     - 106 (control)
     - ``iqc_fft_control.sv:111``, a transform of ``u_chain0`` starts with
       result reads pending
     - cannot be caught

Survivor 91, the gain pass of lane 1
------------------------------------

The change sits on the hold path of ``gain_previous``, so in gain mode the
flag is inverted in slots 1 and 3 of every frame and right in slots 0, 2 and
4. The gain terms that it enables (slots 0 and 2) stay right, and only the
lane's ``busy`` changes: it rises in slots 1 and 3 after an empty frame and
falls in slots 1 and 3 after a frame with a tone. The estimator leaves the
gain pass in the first cycle with the fetch idle and every lane idle. When
lane 1 takes the last used tone of the pass in a cycle of five in which
lane 0 takes none, and the fetch has finished its scan within ten cycles,
lane 1 alone holds ``busy`` in the next frame. The mutant drops it in slot 1,
the pass ends, and the power term of the last tone, which arrives in slot 2,
is never added to DG. In every other packet the toggle moves the end of the
pass by two cycles at most and loses no term, and the estimator's cycle bound
in the specification's note "Ratio estimator arithmetic" allows that.

The dealing follows from the note's section "Lanes": the fetch serves lane n
in cycle n of five, and the scan looks at one tone a cycle. Tones 91 to 94
masked leave a gap of four tones, after which tone 95 is ready in lane 1's
cycle, and the masked pair 52 and 43 moves the dealing so that tone 90, the
tone before the gap, also goes to lane 1. A model of the scan, written for
this analysis, found no mask of up to four jammed tones and their mirrors
that gives this pattern, and several of five.

The new case ``edge`` of ``model/gen_cases.py`` has CW jammers at STF tones
91 to 94 and 52 on every chain, at 3 dB SJR each, -15 dBFS, 30 dB SNR and no
carrier offset. Its mask is tones 1 to 4, 43, 52 and 91 to 94, which the
generator checks, and every chain uses 86 tones. The jammer run plays it
after the case ``jammer``. With the mutant, chain 0's estimate reads
``fc0af7f9`` against the model's ``f9c9f727``, and the corrected samples of
chain 0 after the write are wrong (182 on the sign-off's mutant netlist,
185 on the hand-made copy).

Survivors that no test can catch
--------------------------------

**5.** The fetch's ``serve_step`` is read only when ``serve`` is high. In a
phase outside the first window either a later window's branch writes both, or
``serve`` stays low. The inverted default therefore never reaches a read.

**17.** The crossbar registers bits [55:32] and [23:0] of every bank word it
reads and nothing else, so bit 63, the top copy of the I sign, is written but
never read. No port shows the banks.

**18.** The chain's synchronizer output rises after chain edge 0, so the unit
reset falls one edge early and the input registers load from chain edge 2.
Chain edge 2 is top edge 8, and at that edge the top's input registers, the
column's command registers and its configuration copies still show their
reset values (the specification's note "Top level", section "Resets"). The
chain loads what it would hold in reset, except a DET_THRESHOLD of 0x400
instead of 0, which only the detector reads, in DETECT. From top edge 9 both
chains are equal. A bench of the partition alone sees the change: the chain
unit bench ``tests/unit/chain_tb.sv`` fails on its first sample after the
release (latency 3 against 4) with this change made by hand. That bench is not
one of the sign-off command's benches.

**30.** The mutant keeps ``result_step`` through GAIN_NORM and sets it on a
special result of lane 0 outside GAIN_DIVIDE. Lane 0 returns special results
only in GAIN_DIVIDE and MEAN_DIVIDE, and every estimator run starts after a
reset or a clear, which clears the flag: each packet begins with the chain's
clear of its detect mark, and the sequencer sends no command between an
accepted LTF mark and ``status_done``. The flag is therefore 0 whenever
GAIN_DIVIDE begins.

**106 of the partition.** ``held_re`` and ``held_im`` are read only in the
mirror read of a tone, and that read always follows the tone's own read in
the next cycle (steps 0 and 1 of the lane's window), so the value held then is
the tone's whether or not the registers also load in other cycles.

**110.** With ``clear`` ignored, an abort that comes with a sample while the
averager sums the STF keeps it running: it takes the sample, writes memory A,
loads the FFT banks and raises ``stf_done`` at sample 639. The registers,
access and resets runs make such aborts, with an LTF mark on the sample after
the detect mark. The controller is in IDLE and ignores ``stf_done``, the next
detect mark restarts the averager, and the next packet writes A and the banks
before it reads them (note "Chain partition", section "Restart and abort").

**6.** ``gain_mode`` differs only when ``start`` comes while the estimator is
busy. The controller raises ``start`` once a packet, after SMOOTH, and every
packet starts with a clear, so ``start`` never finds the estimator busy.

**9.** Without ``done`` in its enable the FFT clock stops with ``done`` high,
and the strobe stays up until the first read of the detector or the
smoother, or a clear. The controller takes ``done`` only in STF_FFT and
LTF_FFT and leaves them in the first cycle of the strobe. The edge that the
real enable adds moves only idle values, which the first read overwrites
before any is used.

**24.** Chain 2's registers enter reset one edge later, at A + 6 instead of
A + 5, with A the first edge of a core reset. The top's output registers are
in reset from A, and the column's registers and the input registers from
A + 6, so what the chain does in the extra cycle reaches no register outside
reset. The release is unchanged, and the unit reset is still high at one
edge more than the chain's port is low.

**25.** Bank F2 reads its row in every cycle of the FFT clock. The crossbar
takes a bank's read data only in the cycle after an access of that bank, and
the write enable only rises with an access, so writes and the words used are
unchanged. This is the idle enable of a single-port RAM that the command's
rule sets aside; its analysis did not settle it on the top.

**92.** Memory C of chain 5 reads at ``c_addr`` in every cycle outside its
writes. The ratio fetch takes C's read data only in the cycle after its own
read, and the smoother only writes C, so no extra read is used.

**106 of the top.** A transform starts only after the averager ends the STF
or the LTF, thousands of cycles after the last read of the detector or the
smoother, and a clear empties the read pipeline. ``start_pending`` therefore
never meets a pending read.

How we checked
--------------

We made each survivor by hand in a copy of the RTL outside the repository,
planted in the instance of the sign-off's draw and selected at run time, and
ran all 11 runs of the bench on it with a trace of ``corrected_data``,
``corrected_valid``, ``csr_ack``, ``csr_rdata``, chain 0's input samples and
marks, and chain 0's coefficient register and phase. In that copy the memory
models drive a constant instead of random data after a write, because their
random numbers come from the bench's generator: survivor 110 adds writes to
memory A, and with random data they changed the stimulus of the resets,
registers and access runs from the first abort on.

.. list-table::
   :header-rows: 1

   * - survivors
     - runs
     - traces against the unchanged RTL
   * - 5, 17, 18, 30, 106 and 110 of the partition; 6, 9, 24, 25, 92 and 106
       of the top
     - 11 pass
     - equal in every run
   * - 91
     - ``jammer`` fails, 10 pass
     - equal in the 10 runs that pass

Survivor 91 also fails the jammer run on the sign-off's own mutant netlist of
the top, built with this bench (``+signoff_mutant=91``), and that netlist
with no mutant selected passes it.

Sign-off figures
----------------

Before, from the two whole runs named above; after, from
``signoff run signoff/iqc_chain.toml --only bench,coverage,mutants -j 4`` and
the same for ``signoff/iqc_top.toml``, on the RTL of commit 06d303e with this
bench and the case ``edge``.

.. list-table::
   :header-rows: 1

   * - figure
     - partition before
     - partition after
     - top before
     - top after
   * - mutants caught, all
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - mutants caught, control
     - 18 of 20 (90%)
     - 18 of 20 (90%)
     - 17 of 20 (85%)
     - 19 of 20 (95%)
   * - survivors, all; control
     - 5, 17, 18, 30; 106, 110
     - 5, 17, 18, 30; 106, 110
     - 6, 9, 24, 25; 91, 92, 106
     - 6, 9, 24, 25; 106
   * - bench check (11 runs), time of the check
     - pass
     - pass, 260 s
     - pass
     - pass, 303 s
   * - coverage, lines and branches
     - 99.2%, 98.6%
     - 99.21%, 98.57%
     - 99.3%, 98.7%
     - 99.34%, 98.74%

The jammer run caught survivor 91 in the top's new run. The same run set
survivor 92 aside by the command's rule for idle RAM pins, without a proof,
and drew control mutant 111 in its place, which the override run catches. The
earlier run had left 92 a survivor. The command's notes say that this
analysis may not finish on a large design, so the verdict can change from
run to run. The partition's new run set mutant 10 aside in the same way (the
averager's clock-gate enable stuck at 1). The mutant check took 736 s on the partition and 1,080 s on the
top, at four jobs.

Earlier draws
-------------

The top's first draws left survivors in the fetch's channel magnitude and in a
partial product of the lane's multiplier, which the weak run catches since it
drives chain 0 at -39 dBFS ("Third sign-off of the top").
