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

We size the partition from its first synthesis, at 52% utilization with the
SRAMs counted in, and about 1.6 to 1.

- The first synthesis gave 36,637 cells and 8,049 um2, of which 2,869 um2 are
  the seven SRAMs (six of 16.72 x 21.6 um and one of 16.72 x 42.0 um). At 52%
  that asks for 15,479 um2.
- The height is a whole number of M6 band pitches (below), 9 x 10.8 = 97.2 um,
  which is 360 rows.
- The width is 15,479 / 97.2 = 159.25 um, rounded up to 159.408 um, a multiple
  of 0.432 um (the common step of the 0.054 um site and the 0.048 um M5 track).
- The die and the core are the same box, 159.408 x 97.2 um (15,494 um2,
  1.64 to 1, 51.9% at the first synthesis).

The ratio estimator came out at 19,800 cells against the 5,000 to 7,000 that
the architecture expected, which is most of the growth over the estimated
139 x 87 um. Since rebuilt, it is 13,500 cells, and the partition 31,000
cells and 7,134 um2, 46.0% of this die. The size is set again at RTL freeze.

Macros
~~~~~~

The SRAMs stand along the south edge, the edge away from the spine, in a row
43.2 um deep (two 128x64 macros stacked). Their pins are all on one edge on M4,
so each column is turned to face the logic that uses it.

.. list-table::
   :header-rows: 1

   * - macro
     - x, y (um)
     - orientation
     - pins face
   * - ``u_sram_f0``, ``u_sram_f1``
     - 0, 0 and 0, 21.6
     - MY
     - east
   * - ``u_sram_f2``, ``u_sram_f3``
     - 66.72, 0 and 66.72, 21.6
     - R0
     - west
   * - ``u_sram_s``, ``u_sram_a``
     - 85.44, 0 and 85.44, 21.6
     - MY
     - east
   * - ``u_sram_c``
     - 142.688, 0
     - R0
     - west

This leaves two canyons:

- The west canyon, 50 um wide between F0/F1 and F2/F3, takes all 552 bank
  pins. The bank crossbar, the butterfly pipeline registers and the hold
  buffers of the SRAM inputs belong here.
- The east canyon, 40.5 um wide between S/A and C, takes the pins of S, A and
  C.

F2/F3 and S/A stand back to back, 2 um apart. The outer columns are flush with
the west and east edges, so that no row is cut into a piece too short for a
tap.

The widths follow from the first synthesis: the die came out 20 um wider than
the estimate, and we gave 5 um of it to the west canyon, which carries twice
the pins of the east one, and the rest to the east canyon.

Every macro has a 2 um halo. Rows are cut back by the halo on all sides, so no
cell can be placed against a macro edge, and the gap between F2/F3 and S/A is
halo only.

Placement
~~~~~~~~~

We give the placer no regions. On the latest placement (``place-7``) it put
the units as below (share of each unit's cell area), and the canyons stayed
at 53% and 44% full, against 40% in the spine half.

.. list-table::
   :header-rows: 1

   * - unit
     - cell area (um2)
     - west canyon
     - east canyon
     - spine half
   * - ``u_fft``
     - 1,193
     - 83%
     -
     - 17%
   * - ``u_smoother``
     - 440
     -
     - 85%
     - 15%
   * - ``u_detector``
     - 296
     - 1%
     - 3%
     - 97%
   * - ``u_averager``
     - 89
     - 4%
     -
     - 96%
   * - ``u_ratio``
     - 2,037
     -
     - 13%
     - 87%
   * - ``u_compensator``, ``u_ctrl``
     - 567
     -
     -
     - 100%

The FFT's bank side fills the west canyon and the smoother sits against C, as
planned. The detector and averager stay in the spine half next to the FFT's
read port and the sample inputs, which they use every cycle, and reach S and
A across the top of the east canyon, which is short. With the earlier, larger
ratio estimator (``place-4``) the placer had drawn the detector and smoother
into the west canyon instead, beside the crossbar that gives them the FFT
result; the canyon still stayed under 60%. If hold buffers at the SRAM inputs
crowd a canyon after the clock tree, we will fence units by instance name.

Pins
~~~~

All 380 signal ports are on the north edge, on M5, 0.024 x 0.192 um, at a
pitch of 0.288 um (six tracks). They step over the M5 supply pairs, which run
up to the edge. The groups run west to east in data-flow order, 1.92 um
apart, and the row is centred on the edge:

#. samples in (``rx_data``, ``rx_valid``), from x = 14.8 um
#. sequencer commands (``seq_*``)
#. mask (``avoid_mask``)
#. configuration (``cfg_*``)
#. ``core_clk`` and ``core_rst_n``, at x = 81.9 and 82.2 um, near the middle
#. status (``status_*``)
#. peak map (``peak_map``, ``peak_any``)
#. corrected samples (``corrected_data``, ``corrected_valid``)
#. scan (``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``), to x = 144.2 um

The supply pins are the M6 straps of the grid.

Routing layers and M6 bands
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition routes signals on M2 to M6 and clocks on M4 to M6. The top
keeps a third of the M6 tracks over each partition for its sample buses and
the mask broadcast. We lay these out as full-width east-west bands at a
regular pitch, so that every part of the partition keeps M6 straps close by:

- band pitch 10.8 um, band height 3.6 um (a third), from y = 3.6 um in each
  pitch;
- nine bands over the 97.2 um height, each 56 M6 tracks, 504 tracks in all;
- a routing blockage on M6 over each band, so the router keeps out and the
  partition's LEF view shows the bands free.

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
  over a macro moves to the nearest row. Placement ``place-7`` has 84 groups
  (2.6% of the cell area) and no row position over 11.3 um from a group.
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
  apart from the reset one. Placement ``place-7`` has four chains of 1,375
  and 1,376 flops.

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
- The compensator, controller, port registers and the seven SRAMs run on the
  free clock.
- ``core_rst_n`` comes from the top's reset register and is synchronized
  again in ``u_reset_sync``, whose two flops clear asynchronously. In scan
  mode the synchronizer is bypassed.

Placement times the design with ideal clocks. The clock tree comes in the next
stage, with these aims:

- SRAM clock pins hang on the register tree, not on a macro tree of their own,
  so that the SRAMs are clocked with the flops that read them.
- Clock wires are estimated on M5 and routed on M4 to M6.
- The tree's insertion delay goes into the partition's timing views, and the
  top balances its own tree to it.

Power grid
----------

The grid is built from the M6 straps down:

- M1 rails and M2 followpins, 18 nm, on every row.
- An M5 mesh of VDD/VSS pairs, 0.12 um wide and 0.072 um apart, at a 5.4 um
  pitch over the whole core, the SRAM columns included. Over the SRAMs the
  pairs join the macros' M4 supply bars.
- M6 straps, 0.288 um wide, one VDD and one VSS in every band pitch, at
  y = 1.8 + 10.8k um and y = 9.0 + 10.8k um, outside the bands. They are the
  partition's supply pins.

The partition's share of static IR drop is 0.8% (5.6 mV at the typical
0.7 V). We estimate the drop as follows, taking 60 mW in all (23 mW of SRAMs at
3 and 5 mW each, and about 37 mW of logic), which is 86 mA, or
5.5 uA/um2 on average:

- Each M5 strap feeds a 5.4 um column and is fed by the M6 straps 10.8 um
  apart. At 3.9 ohm/um (0.12 um wide) and 30 uA/um the worst point between
  two feeds drops 3.9 x 30e-6 x 10.8^2 / 8 = 1.7 mV.
- An M2 rail is fed by M5 every 5.4 um and carries 1.5 uA/um at 46 ohm/um:
  0.3 mV.

The sum, with vias, stays near 2 to 3 mV, half the share. The SRAM columns
draw more (8.6 mA for F0/F1), but over them each M5 pair is fed by four M6
straps and by the macro's own M4 bars. The sign-off drop analysis replaces
this estimate once the design is routed.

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
