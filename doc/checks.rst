Own checks and CI
=================

The sign-off command judges function, logic, timing at each level, layout and
the decks. A few targets of Howlite-IQC fall outside it: the scan chains, the
state of the control outputs in a four-state simulation, timing across the
hierarchy, and the floorplan targets of the two levels. We measure these with
short scripts in ``checks/``. Each prints one verdict line, starting with its
name and ``PASS`` or ``FAIL``, and exits non-zero on a miss or on an input that
it cannot read. A check that cannot run therefore fails.

The checks read the layout as DEF and the kit's LEF, which they find through
``flow/kit.tcl``. Where a final DEF exists under ``build/NAME/final/`` they take
it, and otherwise the placed DEF of the flow. The simulator and its options are
named in ``tools/checks.mk``.

Targets and who measures them
-----------------------------

.. list-table::
   :header-rows: 1

   * - target
     - measured by
   * - setup and hold in every mode at SS and FF, 5% OCV, 27 ps and 8 ps of uncertainty
     - sign-off (``slack``, ``sdc``, ``corners``) at each level, and ``flat_timing`` across the hierarchy
   * - port budgets of 360 ps, 400 ps and 5 ns at the top
     - sign-off (``sdc``)
   * - SLVT at most 28% of the cells
     - ``slvt_share``
   * - partition utilization of 52% at RTL freeze
     - ``utilization``
   * - top channels at most 10 um wide
     - ``channels``
   * - static IR drop, 0.8% in the partition and 1.7% at the top
     - sign-off (``ir``)
   * - a sample crosses the top and its chain in at most 8 cycles
     - sign-off goal ``bench_latency_cycles``
   * - coefficients written within 4,480 cycles of the last LTF sample
     - sign-off goal ``bench_coef_cycles``
   * - one sample in 7 cycles sustained
     - sign-off goal ``bench_cycles_per_sample``
   * - spares of at least 2% of the cell area, every row position within 20 um of a
       group, spare flops clocked and on the chains
     - ``spares``
   * - a third of the partition's M6 tracks free as full-width bands
     - ``m6_bands``
   * - scan chains that shift, at both levels
     - ``scan_shift``
   * - no control output unknown after reset
     - ``xprop``

Running them
------------

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - needs
   * - ``make xprop``
     - the four-state reset check
     - RTL only
   * - ``make checks-chain``
     - ``scan-chain``, ``slvt-chain``, ``utilization``, ``spares-chain``, ``m6-bands``
     - placed DEF, synthesized netlist and abstract of the partition
   * - ``make checks-top``
     - ``scan-top``, ``slvt-top``, ``channels``, ``spares-top``
     - the top's DEF and the partition's DEF and abstract
   * - ``make flat-timing``
     - setup and hold across the hierarchy
     - sign-off runs of both levels
   * - ``make checks``
     - all of the above
     -
   * - ``make grade-checks``
     - all of the above on the 1.2 GHz grade's layouts and sign-off runs, at
       its period and with its top's power-up fix, into ``build/checks-1200``
     - the grade's layouts and sign-off runs
   * - ``make checks-selftest``
     - every check on its bad input, each of which must fail
     - nothing built

Four-state reset check
----------------------

``tests/xprop_tb.sv`` holds ``iqc_top`` in both resets, releases them, and from
then on samples ``corrected_valid``, ``csr_ack`` and ``scan_out`` at every core
edge. It reads every mapped register (addresses 0x00 to 0x06 and the seven
registers of each chain), so that the chains' ``status_*`` and ``peak_*``
outputs are seen through the register file, and then streams 40 samples into
every chain and checks ``corrected_data`` whenever ``corrected_valid`` is high.
Any X or Z fails. The bench runs in the four-state simulator with the SRAM
models of ``tb/models`` and the kit's clock gate.

Assertions are switched off until both resets have ended. The unit resets are
themselves registers and are unknown at the first edges, so every assertion
would fire there. From the end of the reset on, a failing assertion fails the
check too.

The limit is the RTL rule that every control register and every output seen at
a port is reset. We saw the check fail on a copy of ``iqc_chain_ctrl`` without
the reset of ``status_tones``::

    UNKNOWN at 1366.300 ns: address 23 read 000000Xx
    xprop: FAIL, 8 unknown values after reset

Scan shift
----------

``scan_shift.py`` takes a stitched DEF or netlist and the number of chains at
its ports (4 for the partition, 19 for the top). It first traces each chain
from ``scan_in[k]`` to ``scan_out[k]`` through the SI and QN pins of the scan
flops, through buffers and inverters, and at the top through the partition's
own chains, and counts the flops and inversions on the way. Every scan flop of
the level must lie on exactly one chain. It then writes a bench that raises
``scan_en`` and ``scan_mode`` from 0, clocks both clocks together at 100 MHz and
shifts a random pattern through all chains at once, for the longest chain plus
128 cycles, then lowers ``scan_en`` for one capture edge and raises it again. For each chain the bits must come out after exactly as many cycles
as it has flops, inverted when it has an odd number of inversions, and never
unknown. SDFH has QN only, so every flop inverts.

The simulation uses the kit's cell models where they lie. The kit has Verilog
for the RVT cells only, so each LVT and SLVT cell gets a module that wraps its
RVT twin. In Verilator, a flop on the free clock took the new value of the flop
before it, which sat behind a clock gate, in the same edge. The check therefore
runs in the event-driven four-state simulator, which kept the order.

On the partition's placed layout the four chains of 1,690 flops shift through
in about 8 seconds. On a working placement of the top, the 19 chains, 16 of
them through two partitions each, pass in about 15 seconds. The bad input is
``tests/cases/checks/stuck_enable.v``, two short chains in which one flop has
its scan enable tied low. The trace finds both chains whole, and the
simulation fails::

    scan_shift: FAIL, chain 0 (3 flops) passes no pattern

A DEF with one scan enable pin taken off its net failed the same way.

The same bench carries the assertion behind the multicycle of six core
periods (5.357 ns, or 5.0 ns when ``CORE_PERIOD`` gives the 1.2 GHz grade's
833.3 ps) that the top's flow-mode constraints give ``scan_en`` and
``scan_mode``: it prints a PROTOCOL line for any clock edge that comes sooner
than that after a change of either pin, and the check then fails. The bench
waits 10 ns after each change and then half a shift period, so every edge
comes 15 ns after it. The assertion times the bench's protocol, which the
tester must follow; it does not time the netlist, which the flow does. With
``--settle-ns 0`` on ``tests/cases/checks/two_chains.v``, two good chains, the
first edge comes half a shift period after the pins rise, and the check
fails::

    scan_shift: FAIL, 2 clock edges come too soon after a test pin changed, the
      first: core_clk edge at 6.000 ns, 5.000 ns after a test pin changed, under
      the multicycle of 5.3574 ns

SLVT share
----------

``slvt_share.py`` counts the standard cells of one level in a DEF or netlist,
without taps, fill, decap and macros, and the share of them that are SLVT
(``_ASAP7_75t_SL``). The limit is the specification's 28% at each level.
``tests/cases/checks/slvt_heavy.v`` has two SLVT cells of four::

    slvt_share: FAIL, 50.0% of 4 cells are SLVT in slvt_heavy.v (limit 28%)

Utilization
-----------

``utilization.py`` divides the synthesized cells of the frozen RTL and the
partition's macros by the core of the placed DEF, which the flow makes the
whole die. The limit is the specification's 52% at RTL freeze. Placement adds
scan flops, buffers, spares and taps that the 52% does not count, so the
synthesized netlist gives the cells, and the figure as placed (cells, taps and
macros over the core) is printed beside it. ``tests/cases/checks/crowded.def``
places one SRAM in a 432 um2 die::

    utilization: FAIL, 83.6% of the 432 um2 core from the synthesized netlist, 83.6% as placed in crowded.def (limit 52%)

Top channels
------------

``channels.py`` reads the top's DEF and the partition's abstract, groups the
eight partitions into columns and rows, and measures the west, east, south and
north strips, the gaps between columns and the spine between rows. Each must
be at most the specification's 10 um. ``tests/cases/checks/wide_spine.def``
places the north row 12 um above the south row::

    channels: FAIL, spine at y 96.4 12.000 um (limit 10 um)

Spare cells
-----------

``spares.py`` finds the spare cells of one level by their names,
``spare_<group>_<cell>``, as the flow's spare scripts make them at both levels.
It measures:

- the spare cells' share of all standard cell area, without taps, which must be
  at least 2%
- the distance from every row position to the middle of the nearest group,
  sampled every 0.5 um along the middle of each row, which must be at most
  20 um (half the sample step is added to the figure)
- the spread of each group, because legalization can pull a group apart, and a
  group whose cells lie more than 20 um from its middle fails
- that every spare flop's clock pin traces back through buffers, inverters and
  clock gates to a clock port, and that every spare flop lies on a scan chain

The limits are the specification's spare targets. ``tests/cases/checks/far_spares.def``
has one group at the west end of a 60 um row::

    spares: FAIL, the row position at (60.0, 0.4) um is 59.4 um from the nearest group in far_spares.def (limits 2% and 20 um)

M6 bands
--------

``m6_bands.py`` takes the partition's M6 blockages that span the whole die as
the bands. A track is free when a wire of the layer's width on it lies wholly
inside a band. At least a third of the M6 tracks of the DEF must be free, which
is the specification's reservation of the M6 tracks for the top. No
M6 wire, special wire, pin or macro shape of the partition may overlap a band,
and with ``--abstract`` neither may an obstruction or pin of the partition's
LEF, which the top routes against. ``tests/cases/checks/band_wire.def`` has a
supply stripe through its band::

    m6_bands: FAIL, 1 M6 shapes lie in the bands, first wire at (-0.14, 4.86) to (20.14, 5.14) in the band 3.60 to 7.20 um

Flat timing
-----------

``flat_timing.py`` runs ``flat_timing.tcl`` in OpenSTA once for each mode
(``func``, ``shift``) and corner (SS, FF). Each session reads the kit's Liberty
of that corner and the SRAMs' single view, the partition's and the top's final
netlists from their sign-off folders (``build/signoff/NAME/layout/final.v``),
links ``iqc_top``, reads the top's parasitics and the partition's under each of
its eight instance paths, and then reads ``constraints/iqc_top.sdc`` with the
tree built and the clocks propagated. Worst setup and hold slack must not be
negative in any of the four. Two sessions run at a time, because each holds
the whole design.

The limit is the specification's timing target, which the sign-off judges at
each level with the partition as a timing model only. The check has not yet
run on routed databases. It fails when an input is missing::

    flat_timing: FAIL, missing tests/cases/checks/layout/final.v, run the sign-off of that level first

A trial on placed netlists of both levels, without parasitics, ran through
linking, constraints and reporting in about four minutes and 2 GB for one mode
and corner.

Base layers of a respin
-----------------------

B0 is a metal-only respin, so every mask through M1 and V0 must be the one
that A0 taped out. ``base_xor.py`` takes the A0 and the B0 GDS of one level
and the kit's KLayout layer properties, and compares every layer that the
properties do not name as a metal or via above M1 (M2 to M9, V1 to V9, Pad).
That is the wells, fins, gates, active, implants and threshold layers, the
local interconnect, V0, M1 with its pin shapes, and the cell boundaries, with
fill and taps, flat through the whole hierarchy. At the top the partitions'
own GDS come in as well. A layer that the properties do not name counts as a
base layer.

Each layer is merged and compared in tiles of 25 um, so a new V1 via whose M1
pad lies inside a cell's pin leaves M1 as it was, while any pad that reaches
past the pin shows. Any difference on any base layer fails the check, and the
first differences are printed with their layer and box. The table above the
verdict gives each layer's flat shape count in both files. The check runs as
``make b0-xor`` for both levels.

``tests/cases/checks/base_a0.txt`` is a small level in GDS text form with two
cells. ``base_b0_metal.txt`` adds M2 wires and two V1 vias, and passes
against it. In ``base_b0_moved.txt`` the second cell also stands one site
(54 nm) further east, and the check fails::

    base_xor: FAIL, 12 differences on 5 of 5 base layers of level in
      tests/cases/checks/base_a0.txt and tests/cases/checks/base_b0_moved.txt,
      first: well 1/0 (0.648, 0.540) to (0.702, 1.080) um; ...

Continuous integration
----------------------

``.ci/run`` installs Make, Tcl and the C++ compiler from Debian, creates
``build/`` and a home folder where the clone has none, and runs ``make ci``.
The ``ci`` target runs every step below even after a failure, prints each
step's time and closes with ``N passed, N failed``. It exits non-zero when any
step fails.

.. list-table::
   :header-rows: 1

   * - step
     - runs
     - time seen
   * - ``ci-signoff-chain``, ``ci-signoff-top``
     - sign-off ``lock``, ``design`` and ``bench`` of each level, each into its own folder under ``build/ci``
     - about 2 minutes each
   * - ``ci-units``
     - the unit benches, the top units on the RTL with the power-up fix, and
       ``top_units_a0``, which must fail the power-up orders on A0's RTL
     - about 2 minutes
   * - ``ci-model``
     - the reference model's self-test
     - 3 seconds
   * - ``ci-xprop``
     - the four-state reset check
     - 1 second
   * - ``ci-place``
     - the partition's flow through global placement
     - about 5 minutes with synthesis
   * - ``ci-floorplan``
     - the flow's floorplan and scan target check on the placed partition
     - seconds
   * - ``ci-equivalence``
     - the placed netlist against the RTL
     - about a minute
   * - ``ci-early-chain``
     - sign-off ``--early`` on the placed partition
     - about 4 minutes
   * - ``ci-early-top``
     - sign-off ``--early`` on the top's synthesized netlist
     - about 2 minutes, after the top's synthesis
   * - ``ci-early-chain-1200``
     - sign-off ``--early`` of ``iqc_chain_1200`` on the grade's synthesized
       netlist, a copy of A0's
     - about 1.5 minutes
   * - ``ci-early-top-1200``
     - sign-off ``--early`` of ``iqc_top_1200`` on the grade's reference
       netlist, the RTL with the power-up fix synthesized as A0's top, with
       views of the grade's placed partition and no partition power, which
       no early check reads
     - about 1.5 minutes, after the grade partition's placement

The steps took about 20 minutes together, each timed alone on a busy
machine, against the hour that CI allows. With the top's sign-off steps in a
lane of their own, ``make ci`` from a fresh clone of commit c252fb1 passed
its 13 steps in 15 minutes 22 seconds, beside a whole sign-off run of the
grade's top. The other own checks need layouts
that CI does not build past placement, so they run with the sign-off of each
level.
