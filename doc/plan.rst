Howlite-IQC implementation plan
===============================

This note gives the physical plan of the chain partition ``iqc_chain``: its
floorplan, clocking, power grid and port budgets. The function, arithmetic and
interfaces are in the Howlite-IQC specification and the Howlite-IQC interface
document. The scripts that build it are in ``flow/chain`` and the constraints
in ``constraints/``. Figures that rest on the SRAM views, which have a typical
corner only, are estimates.

Floorplan
---------

Size
~~~~

We size the partition from the synthesis at RTL freeze, at 52% utilization
with the SRAMs counted in, and 1.6 to 1.

- The synthesis of the frozen RTL (``synth-4``) gave 30,725 cells. By their
  LEF sizes, as ``checks/utilization.py`` counts them, the cells take
  4,363 um2 and the seven SRAMs 2,869 um2 (six of 16.72 x 21.6 um and one of
  16.72 x 42.0 um), 7,232 um2 in all. At 52% that asks for 13,907 um2.
- At 1.6 to 1 that is 149.2 x 93.2 um. The height is nine M6 band pitches
  (below) and a whole number of rows: 345 rows of 0.27 um, 93.15 um, which
  sets the band pitch to 10.35 um.
- The width is 13,907 / 93.15 = 149.30 um, rounded up to 149.472 um, a
  multiple of 0.432 um (the common step of the 0.054 um site and the 0.048 um
  M5 track).
- The die and the core are the same box, 149.472 x 93.15 um (13,923 um2,
  1.60 to 1, 51.9% at the frozen synthesis).

The first floorplan, 159.408 x 97.2 um, came from the first synthesis
(36,637 cells, 8,049 um2), with a band pitch of 10.8 um. Keeping that pitch
at the new size would have given 143.424 x 97.2 um, 1.48 to 1, so we took
the pitch from the height instead.

Macros
~~~~~~

The SRAMs stand along the south edge, the edge away from the spine, in a row
44.16 um deep (two 128x64 macros stacked). Their pins are all on one edge on
M4, so each column is turned to face the logic that uses it.

.. list-table::
   :header-rows: 1

   * - macro
     - x, y (um)
     - orientation
     - pins face
   * - ``u_sram_f0``, ``u_sram_f1``
     - 0, 0 and 0, 22.56
     - MY
     - east
   * - ``u_sram_f2``, ``u_sram_f3``
     - 62.72, 0 and 62.72, 22.56
     - R0
     - west
   * - ``u_sram_s``, ``u_sram_a``
     - 81.44, 0 and 81.44, 22.56
     - MY
     - east
   * - ``u_sram_c``
     - 132.752, 0
     - R0
     - west

This leaves two canyons:

- The west canyon, 46 um wide between F0/F1 and F2/F3, takes all 552 bank
  pins. The bank crossbar, the butterfly pipeline registers and the hold
  buffers of the SRAM inputs belong here.
- The east canyon, 34.6 um wide between S/A and C, takes the pins of S, A and
  C.

F2/F3 and S/A stand back to back, 2 um apart. The outer columns are flush with
the west and east edges, so that no row is cut into a piece too short for a
tap.

The upper SRAM of each stack stands 0.96 um (20 M4 tracks) above the lower
one. Stacked flush, the lowest pin of the upper SRAM could only be reached on
M4 against the top edge of the lower one, and the router left five spacing
faults there. The gap is a whole number of M4 tracks, so that the upper pins
stay on track.

The first floorplan had canyons of 50 and 40.5 um. The die lost 10 um of
width at RTL freeze, and we took 4 um of it from the west canyon, which
carries the more pins, and 6 um from the east one.

Every macro has a 2 um halo. Rows are cut back by the halo on all sides, so no
cell can be placed against a macro edge, and the gap between F2/F3 and S/A is
halo only.

Placement
~~~~~~~~~

We give the placer no regions. On the placement of the frozen RTL
(``finish-5``) it put the units as below (share of each unit's cell area).
The canyons are 50% and 46% full (their rows less the halos), and the spine
half 48%.

.. list-table::
   :header-rows: 1

   * - unit
     - cell area (um2)
     - west canyon
     - east canyon
     - spine half
   * - ``u_fft``
     - 1,182
     - 43%
     -
     - 57%
   * - ``u_smoother``
     - 434
     - 67%
     - 14%
     - 19%
   * - ``u_detector``
     - 295
     - 19%
     -
     - 81%
   * - ``u_averager``
     - 88
     -
     - 31%
     - 69%
   * - ``u_ratio``
     - 2,016
     -
     - 25%
     - 75%
   * - ``u_compensator``, ``u_ctrl``
     - 571
     -
     -
     - 100%

On the narrower die the FFT's bank side and the smoother share the west
canyon, beside the crossbar that gives the smoother the FFT result, and the
ratio estimator takes a quarter of its cells into the east canyon, next to S
and C. On the first die (``place-7``) the FFT had 83% of its cells in the west
canyon and the smoother 85% in the east one. Neither canyon is crowded after
the clock tree and hold repair, so the units stay unfenced.

Pins
~~~~

All 380 signal ports are on the north edge, on M5, 0.024 x 0.192 um, at a
pitch of 0.288 um (six tracks). They step over the M5 supply pairs, which run
up to the edge, and keep a track clear of either side of a pair. The groups
run west to east in data-flow order, 1.92 um apart, and the row is centred on
the edge:

#. samples in (``rx_data``, ``rx_valid``), from x = 9.9 um
#. sequencer commands (``seq_*``)
#. mask (``avoid_mask``)
#. configuration (``cfg_*``)
#. ``core_clk`` and ``core_rst_n``, at x = 77.1 and 77.4 um, near the middle
#. status (``status_*``)
#. peak map (``peak_map``, ``peak_any``)
#. corrected samples (``corrected_data``, ``corrected_valid``)
#. scan (``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``), to x = 139.1 um

The supply pins are the M6 straps of the grid.

Routing layers and M6 bands
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition routes signals on M2 to M6 and clocks on M4 to M6, with M1 for
pin access only. Nothing of the partition lies above M6. The top keeps a
third of the M6 tracks over each partition for its sample buses and the mask
broadcast. We lay these out as full-width east-west bands at a regular pitch,
so that every part of the partition keeps M6 straps close by:

- band pitch 10.35 um (the height over nine), band height 3.6 um, centred in
  each pitch from y = 3.375 um, so that a partition mirrored in the north row
  of the top has its bands at the same heights;
- nine bands over the 93.15 um height, which hold 502 of the 1,455 M6 tracks
  (34.5%);
- a routing blockage on M6 over each band, so the router keeps out and the
  partition's LEF view shows the bands free.

A band of exactly a third of the pitch holds a track less than a third: on
the first die, nine bands of 3.6 um in a 10.8 um pitch held 504 of 1,519
tracks, three short. The band is now a little over a third of the pitch.

Taps, spares and scan
~~~~~~~~~~~~~~~~~~~~~

- Taps (TAPCELL_ASAP7_75t_R) are placed at a 20 um step in alternate rows,
  well within the 30 um rule, with end caps at every row end.
- A spare group holds one each of NAND2, NOR2, INV, AND2, OR2, OR4, NOR4,
  AOI22, OAI22, XOR2, AO22 and SDFH, and a tie cell for their inputs, 1.59 um2
  in all. ASAP7 has no two-input multiplexer, so the AO22 serves as one, with
  its select inverted by the group's INV. Groups are placed after the first
  global placement on a square grid whose half-diagonal stays under the 20 um
  reach, made finer until the groups make up 2.5% of the cell area, which
  leaves room for the cells that the clock tree and repair add. A grid point
  over a macro moves to the nearest row. The placement of ``finish-5`` has
  84 groups (2.64% of the cell area) and no row position over 10.4 um from a
  group.
- The spare gates are under ``dont_touch``. The spare flops stay free, because
  the tree builder refuses a flop under ``dont_touch``. They take the free
  core clock, a tied data input and ``scan_en``, and join the chains.
- Every DFFHQN becomes the SDFH of the same drive after the floorplan, under
  the same name. The two reset synchronizer flops have an asynchronous clear,
  which no ASAP7 scan flop has, and stay out of the chains.
- After the first global placement, the flops are split by x into four equal
  chains. Each chain runs from the north edge southwards in bands of 5.4 um,
  alternating direction, from ``scan_in[k]`` to ``scan_out[k]``. SDFH has QN
  only, so every stage inverts. No chain may end on the first stage of a
  synchronizer, and none does, because the partition has no synchronizer
  apart from the reset one. The placement of ``finish-5`` has four chains of
  1,375 and 1,376 flops.
- Placement repair buffers ``scan_en`` into a tree. In the finished layout it
  has 325 buffers and inverters, hold buffers included, over 14 levels, with
  at most 48 loads on a net, for 5,508 scan enable pins.

``flow/check_floorplan.py`` holds a placed DEF to all of this: die size,
utilization, macro places and orientations, halos, pin edge, layer and order,
routing layers, the M6 bands, the scan chains and the spare groups.

Clocking
--------

The partition has one clock, ``core_clk``: 892.9 ps in the functional mode and
10 ns in shift mode. Its pin is near the middle of the north edge, so that the
top's tree reaches the eight partitions on equal terms.

- Five clock gates (``u_gate_averager``, ``u_gate_fft``, ``u_gate_detector``,
  ``u_gate_smoother``, ``u_gate_ratio``) stop the training units when idle.
  Each is an ICGx1 with its enable from the controller and its test enable on
  ``scan_en``, so that shift clocks every flop.
- Behind the ratio estimator's gate, each lane writes its tone buffer through
  six more gates, one for each of its write enables (``load_r_re``,
  ``load_r_im``, ``load_r_sum``, ``load_p``, ``load_hm``, ``load_a``), also
  opened by ``scan_en``. They hold 213 bits a lane, which would otherwise take
  a load multiplexer each.
- The four FFT banks run on the FFT's gated clock and memory A on the
  averager's. The compensator, controller, port registers and memories S and
  C run on the free clock.
- ``core_rst_n`` comes from the top's reset register and is synchronized
  again in ``u_reset_sync``, whose two flops clear asynchronously. In scan
  mode the synchronizer is bypassed.

Clock tree
~~~~~~~~~~

Placement times the design with ideal clocks. The tree is built in
``flow/chain/4_cts.tcl``:

- Clock wires are estimated on M5 and routed on M4 to M6. The tree is bounded
  to 30 ps of skew and a 60 ps slew at the register pins.
- The SRAM clock pins come off their nets before the build, since the tree
  builder would give the SRAMs a macro tree of their own, clocked well ahead
  of their flops. Afterwards each SRAM takes the nearest leaf buffer of its
  own clock (free, FFT or averager) whose arrival lies within 10 ps of that
  tree's median leaf, and gets a copy of that buffer, on the same input,
  beside its clock pin. The nearest leaf alone is not enough: on the first
  try S went on an early leaf that also feeds clock gates, 60 ps ahead of its
  flops. Nor is the leaf's own net: the SRAM pin (25 fF) and its wire took
  that leaf's flops to 80 ps of slew at TT, against the 60 ps limit.
- The constraints are read again once the tree stands, so that the port
  delays count from the registers' mean arrival.
- Repair follows: slew and load, setup, then hold with a 10 ps margin at the
  fast corner. Both corners are loaded for it, the SRAM views in each. Hold
  is repaired again on the global routes and once more on the extracted
  wires after detailed routing.

In ``finish-5`` the tree has 199 buffers over seven levels and an insertion
delay of 280 to 286 ps at the slow corner (6.4 ps of skew by the tree builder,
50.7 ps over all registers with derates, the gated branches included). The
clock gates sit up to 154 ps earlier in the tree than the last registers, so
their enable paths lose that much, and the skew reports show it. Each SRAM's
leaf lies within 1 ps of its tree's median, and its driver 6 to 22 um from
the SRAM's own buffer.

Hold repair adds about 2,300 buffers in all: 1,300 after the tree, 540 on the
global routes and 440 after detailed routing. The worst hold ends before
repair are scan links between neighbouring flops and SRAM inputs, whose hold
is 50 ps.
From placement to the finished layout the cell area grows by 4.5%, tree
included. The tree's insertion delay goes into the partition's timing views,
and the top balances its own tree to it.

Routing and finishing
~~~~~~~~~~~~~~~~~~~~~

``flow/chain/5_route.tcl`` routes a copy of the design first and stops if it
will not route clean. It then routes globally, repairs setup and hold on the
global routes, routes again where cells moved, routes in detail on M2 to M6,
and repairs hold once more on the extracted wires. The ASAP7 technology LEF
has no antenna rules, so the antenna check finds nothing. ``flow/chain/6_finish.tcl`` fills every gap in every row with the
filler of its neighbours' threshold flavour, connects the supplies again, and
writes the final database, DEF, netlist and SPEF. ``flow/gds.py``
streams the DEF with the platform's KLayout layer map and the kit's cell
layouts as instances. The SRAMs have no layout in the kit and stay black
boxes. ``flow/chain/views.tcl`` writes the partition's Liberty views, a
session for each corner, from the final database and SPEF, and the LEF
abstract with M6 open in the bands alone.

Core and die are the same box, so the supply rails of the first and last
rows, and the via stacks on them, reach up to 23 nm past the south and north
edges. The top has to keep its own metal that far from the partition's edge.

Power grid
----------

The grid is built from the M6 straps down:

- M1 rails and M2 followpins, 18 nm, on every row.
- An M5 mesh of VSS/VDD pairs, 0.12 um wide and 0.072 um apart, at a 5.4 um
  pitch over the logic, the first strap of each pair centred 0.3 um into the
  pitch.
- Over each SRAM the same pairs at a quarter of that pitch, 1.35 um, which
  join the macro's M4 supply bars below and the M6 straps above.
- M6 straps, 0.288 um wide, one VDD and one VSS in every band pitch, centred
  at y = 1.6875 + 10.35k um and y = 8.6625 + 10.35k um, outside the bands.
  They are the partition's supply pins. The grid generator also makes pins
  of the rails and M5 straps where they meet the die edge, and the grid stage
  removes those, so that the abstract offers the top its M6 straps alone.

The partition's share of static IR drop is 0.8% (5.6 mV at the typical
0.7 V). We estimate the drop as follows, taking 60 mW in all (23 mW of SRAMs at
3 and 5 mW each, and about 37 mW of logic), which is 86 mA, or
6.2 uA/um2 on average:

- Each M5 strap feeds a 5.4 um column and is fed by the M6 straps 10.35 um
  apart. At 3.9 ohm/um (0.12 um wide) and 33 uA/um the worst point between
  two feeds drops 3.9 x 33e-6 x 10.35^2 / 8 = 1.7 mV.
- An M2 rail is fed by M5 every 5.4 um and carries 1.7 uA/um at 46 ohm/um:
  0.3 mV.

The sum, with vias, stays near 2 to 3 mV, half the share. The SRAMs draw
more, and at the core's pitch only three M5 pairs cross one: the first
sign-off put 8.8 mV (1.25%) on VSS and 6.9 mV on VDD at S, which draws
6.1 mW. Hence the denser pairs over the SRAMs.

Budgets
-------

Clock
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - period, functional mode
     - 892.9 ps
   * - period, shift mode
     - 10 ns
   * - uncertainty
     - 27 ps setup, 8 ps hold
   * - derate, cells and nets
     - 5% early and late
   * - derate, SRAM macros
     - 10% early and late, since their views are typical only

Partition ports
~~~~~~~~~~~~~~~

Every partition input goes straight into a register and every output comes
straight from one, so a port path is a wire and a buffer on each side of the
pin. We give each side half of the period, and the budgets count from the mean
clock arrival at the partition's registers.

The outside half has to cover the top's clock-to-output, its route from its
strips or the vote to the pin, and the skew between the two trees:

- clock-to-output of a top register at SS: about 55 ps;
- the longest top route, from the vote in the middle of the spine to the far
  end of a partition row, about 300 um on M6 and M7, repeated every 50 um at
  about 33 ps a segment: about 200 ps;
- skew between the top's register and the partition's mean arrival: 30 ps.

That is about 285 ps against 446 ps. The inside half covers the input buffer
and the wire to the first register (about 40 ps, the spine half being 52 um
deep), setup (about 20 ps) and the uncertainty (27 ps), about 90 ps. Outputs
are the same in reverse. Hold counts from a delay of 0 on both sides, so the
partition pads its own input hold.

.. list-table::
   :header-rows: 1

   * - ports
     - functional mode
     - shift mode
   * - ``rx_*``, ``seq_*``, ``avoid_mask``, ``cfg_*``, ``scan_in``
     - input 0 to 446 ps
     - input 0 to 5 ns
   * - ``corrected_*``, ``peak_*``, ``status_*``, ``scan_out``
     - output 0 to 446 ps
     - output 0 to 5 ns
   * - ``scan_en``, ``scan_mode``
     - held at 0
     - held at 1
   * - ``core_rst_n``
     - at most one period, no hold check
     - at most one period, no hold check
   * - every input
     - driven by BUFx2_ASAP7_75t_R
     - driven by BUFx2_ASAP7_75t_R
   * - every output
     - 5 fF load
     - 5 fF load

The layout flow reads the constraints with neither test pin held, so that the
scan paths get hold repair at the functional clock.

Top ports
~~~~~~~~~

The top's functional budgets are the specification's: 360 ps in for samples
and timing marks, 400 ps out for corrected samples, 5 ns each way for the
register port. The scan ports get half the core period in the functional mode
and half of their clock's period in shift mode, where every other port gets
half its clock's period too. The register port crosses to the core by
handshake, and every path between ``reg_clk`` and ``core_clk`` is bounded to
one core period with no hold check.

Speed grade at 1.2 GHz
----------------------

The 1.2 GHz grade runs ``core_clk`` at 833.3 ps at SS and keeps everything
else of release 1.0: the RTL and its cycle counts, both outlines
(149.472 x 93.15 um and 637.632 x 216.27 um), the pin order, the macro places,
the grid, the bumps and the bench. Its levels are ``iqc_chain_1200`` and
``iqc_top_1200``, built in ``build/iqc_chain_1200`` and ``build/iqc_top_1200``
by ``flow/grade/grade.mk`` with the same scripts as A0. The top then takes
B0's power-up fix of the register port by the same ECO in spare cells, in
``build/iqc_top_1200-powerup``, so the grade's RTL is A0's with that fix. The constraints take
the period from ``CORE_PERIOD``, which the grade's make and sign-off
configurations set, and every budget that is a share of the period follows it.

Where the time comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

The period is 59.6 ps shorter. Timed at 833.3 ps with the sign-off command's
extraction, the released layouts miss as follows (``grade-probe-1``):

.. list-table::
   :header-rows: 1

   * - layout
     - worst setup at 833.3 ps
     - failing ends
     - paths
   * - ``finish-8``
     - -12.5 ps
     - 12 of 11,509, -82.5 ps in all
     - FFT twiddle registers into the butterfly's low partial products
       (``u_fft.u_butterfly.imag_sine_low``, ``imag_cosine_low``), and the
       detector's squares (``u_detector.low_square_q``)
   * - ``top-finish-8``
     - +7.3 ps
     - none of the top's own
     - ``scan_in`` into the partitions and ``timing_ltf_start`` into the
       sequencer; the partition's own view misses by 21.5 ps

The worst partition path spends 786 ps in logic and wire and launches 43 ps
after its capture register is clocked, of which 25 ps is returned as common
path. Eleven of its 16 gates are RVT or LVT, and an SLVT cell of the same
footprint is faster.

Partition
~~~~~~~~~

The partition lays out A0's synthesized netlist (``synth-5``), copied into the
grade's build folder. ``checks/utilization.py`` then reads 51.80% on the same
outline, 27.4 um2 under the 52% limit, which is 0.6% of the cell area. A
synthesis for 833.3 ps upsizes the FFT's multipliers and the detector's
squares, and 2.5% more area in ``u_fft`` alone passes the limit, so the
period is reached in layout instead:

- placement, tree and every repair aim at 833.3 ps, so that repair swaps
  thresholds (same footprint) and sizes cells on the paths that miss;
- the SLVT share may rise to 28% of cells, against 4.5% in ``finish-8``;
- the tree keeps its 30 ps bound, and repair may move the clock of a register
  on a path that misses by less than 4% of the period.

Hold does not depend on the period, so the hold margins stay as in A0. The
port budgets are half the period on each side, 416.65 ps. Of the outside
half, the top's register, its longest route and the skew between the trees
take about 285 ps (see the partition ports above), which leaves 131 ps. The
inside half needs about 90 ps.

Top
~~~

The top, too, lays out A0's synthesized netlist, on the same floorplan. A
synthesis for 833.3 ps with the grade partition's view crowded the spine at
the partitions' pin edges until detailed routing could not clear it
(``top-1200-1`` in the grade's run record), while A0's netlist had met
833.3 ps in ``top-finish-8``. Its port budgets are the specification's and do
not move with the period, so each input path from a port now has
833.3 - 360 - 27 = 446 ps for the port buffer, the wire to the strip and the
register's setup, 60 ps less than in A0. The longest of them, the LTF mark
into the sequencer, met with 8.5 ps to spare at 833.3 ps in ``top-finish-8``.
The partition ports of the top keep half the period.

The port registers must stay within 5% of the period of their mean arrival,
41.7 ps, where ``top-finish-8`` reads 40.2 ps at FF.

Power and drop
~~~~~~~~~~~~~~

Switching power grows with the clock, by 1.2 / 1.12 = 1.071. The locked bench
still drives one sample every seven cycles, which is 171 MS/s at 1.2 GHz, so
the workload figure of the grade is about 7% above what the 160 MS/s stream
draws. From the 41.5 mW of ``finish-8`` the partition comes to about 44.5 mW,
plus the leakage of the added SLVT cells. The SRAMs count 3.22 mW and
5.36 mW each in the drop. The partition's drop was 0.44% against 0.8% and the
top's 1.36% against 1.7%, so 7% more current leaves both inside their shares.
The grade's top takes each partition's power from the grade partition's own
sign-off run.
