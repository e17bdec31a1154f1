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
only while norm_shift[6:4] = 0. The test reads the kept nets
``norm_shift[i]``, which carry the registers' values: the flops have QN only,
and the script counts the inverters back to each flop to be sure of the
polarity. Each lane takes two gates for the test, ``OR2(x5, x4)`` and then
``NOR2(x6, .)``. In general the script builds x >= floor from the lowest set
bit of the floor up, with AND2 at a one and OR2 at a zero, and takes NAND2 or
NOR2 at the top bit for the complement. The layout's repair can fold the
inverter of a kept net into its load, which a rebuild below did to two bits.
The script then makes the net anew from QN through a spare inverter, under
its RTL name.

The first version of the script ANDed the test with ``accumulate_enable`` in
five spare AND2 that took over the enable's loads. The enable reaches the
sums' adders through about fifteen gates and had only 28 to 30 ps of slack in
A0, and the spare groups stand 12 to 18 um apart, so that version missed
setup by 53.6 ps at sign-off, from ``norm_shift[5]`` through the test. A spare
flop that registered the test, as a later trial did, met the test's own path
but added its 108 ps from clock to QN (RVT, on a scan link) to the enable:
-25.0 ps in the layout's timing.

With the test on a two-cycle path, one spare AND2 before the kept enable,
driving all of its fifteen loads in lane 0, still missed setup at SS by
3.6 ps at sign-off (-17.0 ps in the layout's own timing). The spare AND2x2 is
RVT and took 59.5 ps with those loads, while the AND3 that had driven them
became only 17.6 ps faster. Sharing the loads between two AND2 by their A0
slack did worse in the layout's timing (-23.6 ps), because lane 1's gate then
came from a group 17 um away.

The script therefore puts the AND2 where the enable's AND tree has the most slack:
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
pads of new V1 vias inside the cells' M1 pins, whose nets the frozen list
holds.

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

Frozen lists
------------

Each B0 configuration includes its level's list of the nets whose V1 vias
change (``frozen.toml`` in the B0 build folder), which make writes after each
ECO run. It holds two kinds of names. The nets that the ECO creates, and
those that it finds by an RTL name, are given as names or patterns that hold
through a rebuild of A0 (``B0_CHAIN_NAMED`` and ``B0_TOP_NAMED`` in
``flow/eco/eco.mk``). The nets that the ECO reaches through a register or a
gate have names that synthesis or the layout's repair gave, and they come from
the ECO's record, ``reports/eco.traced``, one line each with the cell and pin
that they belong to. The earlier lists named every net by hand:

.. list-table::
   :header-rows: 1

   * - earlier name
     - net
     - now
   * - ``u_ratio._01979_``, ``u_ratio._01980_``
     - QN of lane 1's norm_shift[4] and norm_shift[5] flops, which the test
       read
     - not touched, the test reads ``norm_shift[i]``
       (``u_ratio.g_lane*.u_lane.norm_shift*``)
   * - ``u_ratio._02186_``
     - QN of ``u_ratio.gain_mode``, the AND-tree input gated in both lanes
     - record
   * - ``u_regfile.peak_update*_true``
     - the spare inverter's output
     - ``u_regfile.peak_seen.update`` (``u_regfile.peak_seen.*``)
   * - ``u_regfile._0215_``
     - QN of ``u_regfile.peak_update``, which that inverter reads
     - record
   * - ``u_regfile._0546_``
     - present D input of ``u_regfile.core_rdata[25]``, now behind the
       flag's OR2
     - record
   * - ``u_sequencer._020_``
     - copy of the core reset (complement of release_delay[5]) at the
       register file
     - record
   * - ``_3683_``, ``_3684_``, ``_3685_``, ``net10569``, ``net1541``,
       ``net5447``, ``net6052``, ``net6246``
     - copies of the eight chains' peak_any flags at the register file, after
       column 0's inverters and the repair's buffers
     - record
   * - ``scan_link_24636``
     - QN of spare_83_SDFHx1, which holds ``peak_seen``; the top's scan
       stitcher named a new link after the flop's database id
     - ``scan_link_spare_83_SDFHx1`` (``scan_link_spare_*_SDFHx1``)

No net that the router moved to make way was among the changes. The gated
enable could not keep an RTL name at a cost that timing allows (above), and
the top's taps have no RTL-named net near the register file: the chains'
flags cross the die through repair buffers.

The top's scan stitcher now names a new link after the flop that drives it.
This changes A0's net names only. The top was rebuilt from its placement
stage on with it, and its final DEF equals the earlier one net for net and
shape for shape, apart from the names of its 172 links.

To check the lists against another synthesis, the partition was rebuilt in a
scratch build from a copy of the RTL with a keep on ``norm_early``, the
gain-mode register renamed and the terms of ``accumulate_enable`` reordered,
which leave the logic as it was. Its netlist numbered the QN of lane
1's norm_shift[4] ``_01986_`` instead of ``_01979_``, and the layout's repair
folded the inverters of lane 0's norm_shift[6] and lane 1's norm_shift[5]
into their loads. The same script and make rules gave a B0 on it with two
more spare inverters and four traced nets, and the partition's configuration,
with its paths pointed at the scratch build, passed::

  eco: lane 0 gates u_ratio._16154_/B, 69.0 ps of A0 slack
  eco: lane 1 gates remap3708/D, 89.3 ps of A0 slack
  eco: spare_61_INVx1         u_ratio.g_lane[0].u_lane.norm_shift[6]       7.2 um from its nets' pins
  eco: spare_74_INVx1         u_ratio.g_lane[1].u_lane.norm_shift[5]       9.9 um from its nets' pins
  eco: 8 spare gates in groups 60 61 67 74

  PASS  frozen       10 of 10 items passed
          note: layer/M1: frozen.except allows 19 changes
  PASS  slack        42 of 42 items passed
  figures: period_ns=0.8929 setup_slack_ns=0.019257 hold_slack_ns=0.012056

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

The whole runs above predate the generated lists and the partition's new
comparator. After those changes both levels were built again on the same A0
layouts, the top's with its renamed links, and had the checks below only.
The top's gates and connections are those of before, so its equivalence was
not run again:

.. list-table::
   :header-rows: 1

   * - figure
     - ``iqc_chain-b0``
     - ``iqc_top-b0``
   * - frozen
     - pass, 15 changes excepted
     - pass, 26 changes excepted
   * - setup WNS at SS (ps)
     - +12.3
     - +16.2
   * - hold WNS at FF (ps)
     - +12.4
     - +8.3
   * - spare gates
     - 6 in groups 55, 61, 68, 76
     - 9 and one flop in groups 17, 40, 83, 147
   * - base-layer XOR
     - pass, 19 layers
     - pass, 22 layers
   * - equivalence with the B0 RTL
     - pass
     - not run
   * - scan shift (``make checks-b0``)
     - pass, 4 chains
     - pass, 19 chains

On the new A0 layouts
---------------------

After the partition's utilization recovery (``finish-8``) and the top's new
clock structure (``top-finish-8``), both ECOs ran again with no edit to their
scripts or configurations (``b0-eco-4`` and ``top-b0-eco-4``). On
``finish-8`` the layout's repair had folded the inverters of five of the six
norm_shift bits that the test reads, so the partition's ECO made those nets
anew through spare inverters: 11 spare gates in groups 46, 47, 53, 54, 60,
61, 68 and 75 (the limit is 20), the gates at ``u_ratio._14501_/B`` (110.6 ps
of A0 slack) and ``u_ratio._14493_/B`` (60.5 ps). The top's ECO took nine
gates and one flop in groups 24, 37 and 79, and rerouted 25 nets.

Two cases came up that the first generated lists missed, and the ECO's
record now covers both:

- The QN of lane 0's norm_shift[6] got its new V1 via exactly on the pad
  that the spare inverter's tie net left, so its M1 shapes did not change and
  the frozen check failed on the listed name. A traced net now goes into the
  record only where one of its M1 shapes is new to the layer or gone from it.
- The top's router moved a V1 via of ``gen_column[0].u_column._0149_``, a net
  that the ECO did not touch. The ECO now compares the M1 shapes of every net
  before and after its routing, and records such nets as moved.

The sign-off figures of both are in ``runs/release-1.0.rst``.

Open
----

- The names of the traced nets and of the nets that the router moves come
  from synthesis and the layout, so the lists hold them only through the
  ECO's record of each run, which make turns into the included
  ``frozen.toml``. The base-layer XOR checks the masks through M1 and V0
  independently of these lists.
- The script stops where the layout's repair has removed the kept nets
  ``accumulate_enable`` or ``status_read_clear``; only norm_shift is made
  anew.
- The top's DRC drew 282 of its 1,408 windows, as in A0.
