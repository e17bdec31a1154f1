Release 1.0
===========

Release 1.0 is commit ebefcab. In a fresh clone of it on this machine's 15
cores we ran::

  make -j2 signoff SIGNOFF_FLAGS=--release
  make handoff

The first laid out both levels of A0 and of B0 to GDS, ran the sign-off
command with the release bars on ``iqc_chain`` and ``iqc_chain-b0`` side by
side and then on ``iqc_top`` and ``iqc_top-b0``, and then every own check of
both revisions. It ended with exit 0. This run is also the sign-off of record.

The release bars fail any open item, so the pending list was empty. The
sign-off command will not write ``runs/signoff.csv`` and apply the release bars
in one run, and its record check compares a release's figures with that file.
The file therefore holds the figures that ``--record`` wrote on the four
layouts built from these sources before they were committed, and the record
check of each level found this run's figures within 2% of them.

The layouts equal, byte for byte, those of the working build in which
``runs/flat-timing-reference.rst`` was made (the DEF of all four and the GDS
of A0 and of the B0 top), and every figure of this run equals the one in
``runs/signoff.csv`` to the digit recorded there.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - result
   * - both levels of A0 and B0 to GDS, base-layer XOR
     - 08:19
     - ``finish-8``, ``top-finish-8``, ``b0-eco-4``, ``top-b0-eco-4``
   * - sign-off ``iqc_chain`` and ``iqc_chain-b0``, release bars
     - 09:04
     - SIGNOFF PASS at both
   * - sign-off ``iqc_top`` and ``iqc_top-b0``, release bars
     - 10:13
     - SIGNOFF PASS at both
   * - own checks, A0 and B0
     - 10:28
     - every check passes
   * - ``make handoff``
     - 10:45
     - 56 views of both levels and revisions, every SDC read back

The verdicts::

  SIGNOFF PASS iqc_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS iqc_chain-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS iqc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS iqc_top-b0: 31 passed; not applicable: antenna, rebuilt, faults

Lock, goals and record passed at each level. The command gave these reasons
for the checks that had nothing to judge: the A0 configurations freeze
nothing, the kit has no antenna rules, no committed view is listed for
``rebuilt``, no macro of the partition is a hardened block with a GDS (for
``levels``), and no fault of the project's own is listed.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - figure
     - ``iqc_chain``
     - ``iqc_top``
     - ``iqc_chain-b0``
     - ``iqc_top-b0``
   * - setup at SS, hold at FF
     - +47.1 ps, +11.7 ps
     - +37.1 ps, +9.3 ps
     - +34.3 ps, +11.7 ps
     - +37.2 ps, +9.4 ps
   * - synthesized cells, placed cells
     - 30,506, 36,506
     - 11,600, 19,966
     - 30,615, 36,506
     - 11,594, 19,966
   * - power on the workload, static drop
     - 41.5 mW, 0.44%
     - 339.6 mW, 1.36%
     - 41.5 mW, 0.44%
     - 339.6 mW, 1.36%
   * - port registers from their mean at FF
     - 12.2 ps
     - 40.2 ps
     - 12.2 ps
     - 40.2 ps
   * - coverage, lines and branches
     - 99.2%, 98.5%
     - 99.3%, 98.7%
     - 99.2%, 98.5%
     - 99.3%, 98.7%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - DRC, router violations
     - none (36 of 150 windows)
     - none (282 of 1,408 windows)
     - none (36 of 150 windows)
     - none (282 of 1,408 windows)
   * - B0 frozen check
     -
     -
     - pass, 27 nets rerouted
     - pass, 72 nets rerouted

The own checks printed::

  base_xor: PASS, 19 base layers of iqc_chain match in build/iqc_chain/final/iqc_chain.gds and build/iqc_chain-b0/final/iqc_chain.gds, 9996073 shapes in the first and 9996083 in the second
  base_xor: PASS, 22 base layers of iqc_top match in build/iqc_top/final/iqc_top.gds and build/iqc_top-b0/final/iqc_top.gds, 103407477 shapes in the first and 103407566 in the second
  xprop: PASS, 64 registers read and control outputs known at 6039 edges after reset
  slvt_share: PASS, 4.5% of 36506 cells are SLVT in iqc_chain.def (limit 28%)
  scan_shift: PASS, 4 chains of 1385, 1385, 1385, 1382 flops shift 128 bits through in iqc_chain.def, every clock edge at least 5.357 ns after a change of a test pin
  utilization: PASS, 51.8% of the 13923 um2 core from the synthesized netlist, 57.1% as placed in 3_place.def (limit 52%)
  spares: PASS, 77 groups are 2.30% of the cell area, every row position within 17.1 um of a group, 77 spare flops clocked and on the chains (limits 2% and 20 um)
  slvt_share: PASS, 3.3% of 19966 cells are SLVT in iqc_top.def (limit 28%)
  scan_shift: PASS, 19 chains of 2770, 2770, 2770, 2764, 2770, 2770, 2770, 2764, 2770, 2770, 2770, 2764, 2770, 2770, 2770, 2764, 1774, 1774, 78 flops shift 128 bits through in iqc_top.def, every clock edge at least 5.357 ns after a change of a test pin
  channels: PASS, west strip 9.94, east strip -0.00, south strip 9.99, north strip 9.99, gap at x 159.4 9.94, gap at x 318.8 9.94, gap at x 478.2 9.94, spine at y 103.1 9.99 um (limit 10 um)
  spares: PASS, 95 groups are 5.47% of the cell area, every row position within 16.4 um of a group, 95 spare flops clocked and on the chains (limits 2% and 20 um)
  scan_shift: PASS, 4 chains of 1385, 1385, 1385, 1382 flops shift 128 bits through in iqc_chain.def, every clock edge at least 5.357 ns after a change of a test pin
  scan_shift: PASS, 19 chains of 2770, 2770, 2770, 2764, 2770, 2770, 2770, 2764, 2770, 2770, 2770, 2764, 2770, 2770, 2770, 2764, 1774, 1774, 78 flops shift 128 bits through in iqc_top.def, every clock edge at least 5.357 ns after a change of a test pin
  flat_timing: PASS, func slow setup 33.9 hold 28.6, func fast setup 198.7 hold 9.3, shift slow setup 9165.2 hold 28.6, shift fast setup 4723.7 hold 9.3 ps

The last two scan lines are the B0 layouts'.

Hand-off
--------

``make handoff`` wrote GDS, LEF, Liberty at three corners, both netlists,
SPEF and an SDC for each mode and corner, for both levels of A0 and B0, into
``build/handoff/`` and listed them in its manifest::

  manifest: 56 views listed in build/handoff/MANIFEST

The manifest, with each view's SHA-256, equals the one written in the working
build from the same layouts. Every SDC read back in plain OpenSTA without a
message. The worst slacks of the read-back, each at its corner:

.. list-table::
   :header-rows: 1

   * - view set
     - worst setup at SS
     - worst hold at FF
   * - A0 ``iqc_chain``
     - +38.2 ps
     - +12.0 ps
   * - A0 ``iqc_top``
     - +72.2 ps
     - +10.9 ps
   * - B0 ``iqc_chain``
     - +25.4 ps
     - +12.0 ps
   * - B0 ``iqc_top``
     - +35.2 ps
     - +10.9 ps

The read-back counts each port budget from the reference register's midway
arrival, without sign-off's clock path credit, and times the partition with
the flow's own SPEF, so its figures differ from sign-off's. The B0
partition's +25.4 ps against sign-off's +34.3 ps is the largest difference,
and was not followed further.

Against the last whole sign-off
-------------------------------

Against the last whole sign-off in the repository's history (``runs/signoff-all-1.rst``, on ``finish-7`` and
``top-finish-6``, with ``top-finish-7`` in ``runs/signoff-top-4.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - release 1.0
     - why
   * - partition setup at SS
     - +34.0 ps
     - +47.1 ps
     - ``synth-5`` (``runs/utilization-recovery.rst``)
   * - partition utilization
     - 52.32%, open
     - 51.80%
     - same
   * - top setup at SS, hold at FF
     - +16.1 ps, +8.3 ps (``top-finish-7``)
     - +37.1 ps, +9.3 ps
     - the strips' clocks and the scan order (``runs/top-clock-strips.rst``)
   * - top placed cells, hold buffers
     - 21,669, 2,573
     - 19,966, 1,942
     - same
   * - top spares
     - 172 groups, 9.44%
     - 95 groups, 5.47%
     - groups spaced by the reach along the channels
   * - flat timing, hold at FF
     - +8.3 ps
     - +9.3 ps
     - the reference register of the top's sign-off
       (``runs/flat-timing-reference.rst``)

Not run or not checked
----------------------

- The top's DRC ran on 282 of its 1,408 windows of 10 um in each revision,
  and the partition's on 36 of its 150, as the sign-off command samples a die
  of that size. The other windows were not checked.
- Paths through the SRAMs and the SRAM power rest on typical-only views and
  are estimates.
- No ``--record`` run was made on this commit (see above).
