B0 metal-only ECO
=================

B0 takes both levels from their finished A0 databases and wires the two
changes of the specification from the spare cells that A0 placed: the floor
test of each ratio lane in the partition, and the sticky any-peak flag at
STATUS[25] in the top. No cell was added, removed, moved or resized, and the
router redid only the nets that the change touched. The A0 layouts are those
of the clean rebuild at commit 80910b5 for the partition (``finish-7``) and
the top's layout with the wider M5 apron (``top-finish-6``). The ECOs ran with
the flow's thread counts (eight for the partition, six for the top).

Partition
---------

The floor comes from the B0 patch, ``NORM_FLOOR = 7'd16``, so a tone is summed
only while norm_shift[6:4] = 0. The register record and the netlist agree
that each norm_shift flop's QN is the register's complement, and the RTL's
net ``norm_shift[i]`` is an inverter's output. Each lane takes two gates for
the test, ``NAND2(x4, x5)`` and then ``NOR2(x6, .)``.

The first version of the script ANDed the test with ``accumulate_enable`` in
five spare AND2 that took over the enable's loads. The enable reaches the
sums' adders through about fifteen gates and had only 28 to 30 ps of slack in
A0, and the spare groups stand 12 to 18 um apart, so that version missed
setup by 53.6 ps at sign-off, from ``norm_shift[5]`` through the test. A spare
flop that registered the test, as a later trial did, met the test's own path
but added its 108 ps from clock to QN (RVT, on a scan link) to the enable:
-25.0 ps in the layout's timing.

The script now puts the AND2 where the enable's AND tree has the most slack:
it walks the tree from the enable's driver through the AND gates that feed
nothing else, and takes the input with the most A0 slack. In both lanes that
is the gain-mode flop's QN at a three-input AND (54.6 and 50.0 ps). The test
reaches the sums in two cycles (``constraints/iqc_chain_b0.sdc``), because
norm_shift holds from six cycles before its tone is summed, which the B0 lane
asserts in simulation::

  eco: lane 0 gates u_ratio._16349_/B, 54.6 ps of A0 slack
  eco: lane 1 gates remap9050/B, 50.0 ps of A0 slack
  eco: 6 spare gates in groups 55 61 68 76
  eco: 17 nets rerouted
  eco: 215597 cells, none added, removed, moved or resized

Routing closed with no violation, and the layout's own timing read +2.1 ps
of setup and +12.5 ps of hold at the end. The base-layer XOR of the two GDS
files passed on 19 layers and 10,011,979 shapes; M1 has five shapes more, the
pads of new V1 vias inside the cells' M1 pins, whose nets the frozen table
lists.

Top
---

The flag takes the gates of the specification's table, and one spare inverter
more, because the netlist has no net that carries ``peak_update`` itself: its
flop's QN reaches the register file through buffers only. The inputs are
tapped where they reach the register file. The chains' ``peak_any`` arrive
there through inverter and buffer chains from column 0, and the first run,
which tapped them beside column 0, broke the slew limit on four pins (551 ps
against 320).

::

  eco: 9 spare gates and one spare flop in groups 17 40 83 147
  eco: 26 nets rerouted
  eco: 737027 cells, none added, removed, moved or resized

The flop is spare_83_SDFHx1, and its QN is ``peak_seen``. The base-layer XOR
passed on 22 layers and 103,543,109 shapes, with the B0 partition's GDS in all
eight places. The layout's worst setup slack in the functional mode is
+9.9 ps and its hold +10.2 ps, against +10.4 and +10.2 ps for A0. The top's
ECO ends with the fill stage's checks and its own slew, load and fanout
report, which is empty.

Sign-off
--------

Both levels had a whole sign-off run with their B0 configurations, at commit
db3bbf7, the partition's first, each ``-j 8 --record``. Each configuration
holds the A0 limits and a frozen table that starts from the A0 DEF and keeps
ports, placement, base layers, pins, pin order, outline and clock tree, and
layers V0 and M1 but for the listed nets whose new V1 vias land inside a
cell's M1 pin::

  SIGNOFF PASS iqc_chain-b0: 27 passed; not applicable: lock, antenna,
    rebuilt, levels, goals, faults, record
  SIGNOFF PASS iqc_top-b0: 29 passed; not applicable: lock, antenna,
    rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``iqc_chain-b0`` (``b0-eco-3``)
     - ``iqc_top-b0`` (``top-b0-eco-2``)
   * - setup WNS at SS, functional (ps)
     - +12.2 (A0 +34.0)
     - +2.5 (A0 +2.5)
   * - hold WNS at FF (ps)
     - +12.4 (A0 +12.4)
     - +8.6 (A0 +8.6)
   * - cells added, removed, resized, moved
     - 0
     - 0
   * - nets rerouted (frozen check)
     - 17
     - 42
   * - equivalence with the B0 RTL
     - pass
     - pass
   * - bench, gate-level runs
     - 15 and 24 items pass
     - pass
   * - coverage, lines / branches
     - 99.2% / 98.6%
     - 99.3% / 98.7%
   * - mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 17 of 20
   * - drop, power
     - 0.44%, 41.6 mW
     - 1.36%, 339.9 mW
   * - DRC, LVS
     - pass
     - pass in the 282 windows drawn

The partition's exceptions check counts three multicycles, the B0
constraint's. The scan shift check (``make checks-b0``) passed on both B0
layouts with the chains of A0 (4 of 1,386 flops, and 19 at the top), the
spare flop that holds ``peak_seen`` still on its chain.

The top's ECO was run again on ``top-finish-7`` (``top-b0-eco-3``,
``runs/signoff-top-4.rst``): the same gates in the same groups, 26 nets
rerouted, and one net traded in the frozen table. Its whole run ended
SIGNOFF PASS, and ``runs/signoff.csv`` holds its figures.

Open
----

- The frozen tables list the nets of these runs by name. A new floor, or a
  router that moves other neighbours, changes them.
- The top's DRC drew 282 of its 1,408 windows, as in A0.
