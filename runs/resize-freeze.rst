Partition size at RTL freeze
============================

The ratio estimator's RTL was committed with its lane count settled, which
froze the partition's RTL. We synthesized it (``synth-4``), sized the die to
52% utilization at 1.6 to 1, and took it to a routed and filled layout
(``route-3``, ``finish-2``).

Synthesis
---------

The netlist has 30,725 cells, 5,421 of them registers, with a cell area of
7,114.6 um2 by the Liberty views, and by the synthesis tool's estimate of the
layout it meets the 893 ps clock with 1 ps to spare. SLVT cells are 7.0% of
the total.

``checks/utilization.py`` counts the cells by their LEF sizes, 4,363 um2, and
with the SRAMs' 2,869 um2 the netlist takes 46.7% of the first die.

New die
-------

At 52% the netlist asks for 13,907 um2. Kept at nine band pitches of 10.8 um,
the die would have been 143.424 x 97.2 um, 1.48 to 1. We kept nine bands and
took the pitch from a height of 345 rows instead. The derivation is in the
implementation plan, section "Size".

.. list-table::
   :header-rows: 1

   * - figure
     - first die
     - new die
   * - die and core (um)
     - 159.408 x 97.2
     - 149.472 x 93.15
   * - area (um2)
     - 15,494
     - 13,923
   * - aspect
     - 1.64 to 1
     - 1.60 to 1
   * - utilization of ``synth-4``
     - 46.7%
     - 51.9%
   * - M6 band pitch, band height (um)
     - 10.8, 3.6
     - 10.35, 3.6
   * - M6 tracks in the bands
     - 504 of 1,519 (fails ``m6_bands``)
     - 502 of 1,455
   * - canyons, west and east (um)
     - 50, 40.5
     - 46, 34.6

The M6 band check had failed on the first die, three tracks short of a third,
because a band of exactly a third of the pitch loses a track at its edges.
The band is now 3.6 um in a 10.35 um pitch.

Pins against the supply straps (route-3)
----------------------------------------

The first route on the new die ended with nine violations, each between a
north pin and an M5 VSS strap::

  violation type: Metal Spacing
    srcs: net:rx_data[4] net:VSS
    bbox = (11.0160, 92.9020) - (11.0400, 92.9580) on Layer M5

The floorplan script steps pins over the supply pairs, but took the grid's
offset for the pair's west edge. It is the centre of the first strap, so a
pin 0.216 um into the pitch came within 12 nm of the VSS strap, and the
router could not reach it. On the first die the nearest pin stood 0.204 um
into the pitch, 24 nm from the strap, and routed. The step now keeps a track
clear of either side of the pair, and ``finish-2`` routed with no violation.

Results (finish-2)
------------------

Slack is at SS for setup and over SS and FF for hold, on the placement's
estimates, then on the global routes, then on the extracted wires.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cells
   * - placement
     - +31.0
     - 0
     - +8.2 (ideal clocks)
     - 33,704
   * - clock tree and repair
     - +7.6
     - 0
     - +10.0
     - 35,185
   * - global route, before repair
     - -0.3
     -
     - +2.9
     -
   * - routed, extracted
     - +16.6
     - 0
     - +5.6
     - 35,682

Global routing left no gcell over capacity; the tightest place, beside S at
(94.6, 16.0) um, was at 92%. Detailed routing closed with no violation. The
floorplan check, ``checks/utilization.py`` (51.9%) and ``checks/m6_bands.py``
pass on the placed DEF. The flow repeated these figures to the picosecond in
a second build folder.

Not checked
-----------

Hold came out at +5.6 ps after routing, under the 10 ps margin that repair
aims at, since repair ran on global routes alone and the detailed route
changes some short paths. ``finish-3`` repairs hold again on the extracted
wires. The sign-off run is in ``signoff-chain-1.rst``.
