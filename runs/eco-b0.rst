B0 metal-only ECO
=================

B0 takes both levels from their finished A0 databases and wires the two
changes of the specification from the spare cells that A0 placed: the floor
test of each ratio lane in the partition, and the sticky any-peak flag at
STATUS[25] in the top. No cell was added, removed, moved or resized, and the
router redid only the nets that the change touched. The A0 layouts are those
of the clean rebuild at commit 80910b5. Every run used four threads, and a
second run of each ECO wrote the same DEF (same SHA-256).

Partition
---------

The floor comes from the B0 patch, ``NORM_FLOOR = 7'd16``, so a tone is summed
only while norm_shift[6:4] = 0. The register record and the netlist agree
that each norm_shift flop's QN is the register's complement, and the RTL's
net ``norm_shift[i]`` is an inverter's output. Each lane takes two gates for
the test, ``NAND2(n5, n4)`` and then ``NOR2(x6, .)``, and ANDs of the test with
``accumulate_enable`` take over the enable's loads::

  eco: NORM_FLOOR 16, lanes 0 1, norm_shift of 7 bits
  eco: 9 spare gates in groups 54 55 61 62 68 69 76
  eco: 24 nets rerouted
  eco: 215597 cells, none added, removed, moved or resized

A single AND2 for all 15 loads of lane 0 lost 45 ps on the enable's own path,
since the spare groups stand 12 to 18 um apart and the loads had 28 ps of
slack in A0. The loads within 20 ps of the lane's worst A0 slack therefore get
an AND of their own from the groups between the enable's driver and its loads
(61 and 68), and the others share ANDs of at most eight loads.

.. list-table::
   :header-rows: 1

   * - lane
     - test
     - ANDs (loads)
   * - 0
     - spare_55 NAND2, NOR2
     - spare_61 (2), spare_62 (7), spare_54 (6)
   * - 1
     - spare_76 NAND2, NOR2
     - spare_68 (2), spare_69 (3)

Routing closed in the first iteration with no violation. The base-layer XOR
of the two GDS files passed on 19 layers and 10,011,979 shapes. M1 has 8
shapes more, the pads of new V1 vias, all inside the cells' M1 pins.

The sign-off run (``--only frozen,equiv,routing,placement,slack``) gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equiv (against the B0 RTL synthesized as A0)
     - PASS, 6 of 6
   * - routing, placement
     - PASS
   * - frozen
     - cells_added, cells_removed, cells_resized and cells_moved 0,
       nets_rerouted 24; layer/M1 failed on 23 nets with new V1 vias, and
       passed in a run of its own once those nets were listed under
       ``except``
   * - slack
     - FAIL, setup -53.6 ps at SS on 34 endpoints, from
       ``u_ratio.g_lane[0].u_lane.norm_shift[5]`` to ``u_ratio.sum_re[43]``;
       hold +12.4 ps at FF

The failing paths run through the floor test. norm_shift holds the tone's
value from six cycles before the cycle in which the tone is summed, so these
paths have two cycles, but the constraints time them in one. With a
multicycle of two on the paths through ``above_floor``, in a scratch copy of
the partition's constraints, sign-off's slack, sdc, exceptions and
constrained checks passed, with +0.2 ps of setup at SS, on the enable's path
from ``u_ratio.g_lane[1].u_lane.slot[1]`` to ``u_ratio.sum_re[43]``. The
layout's own timing of the same database read -67.3 ps without and -8.2 ps
with the multicycle.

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

  eco: 9 spare gates and one spare flop in groups 68 83 147
  eco: 25 nets rerouted
  eco: 735519 cells, none added, removed, moved or resized

The flop is spare_83_SDFHx1, and its QN is ``peak_seen``. The base-layer XOR
passed on 22 layers and 103,531,523 shapes, with the B0 partition's GDS in all
eight places. The layout's worst setup slack in the functional mode is
+16.6 ps, against +16.5 ps for A0.

The top reads the B0 partition's timing views, whose minimum period carries
the partition's own setup miss. The top's ECO therefore ends with the fill
stage's checks and its own slew, load and fanout report, which is empty.
Sign-off of the top (same checks as the partition):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equiv (against the B0 RTL synthesized with the B0 partition's view)
     - PASS, 6 of 6
   * - routing, placement
     - PASS
   * - frozen
     - cells_added, cells_removed, cells_resized and cells_moved 0,
       nets_rerouted 110; layer/M1 failed on 30 nets, 23 of them rewired and
       7 moved by the router to make way, and passed in a run of its own
       once those were listed under ``except``
   * - slack
     - FAIL on min_period/func/SS only, -67.3 ps at each partition's clock
       pin; setup +16.5 ps at SS, hold +9.2 ps at FF

Open
----

- The multicycle on the floor test is not in the committed constraints, and
  no assertion in the RTL or bench yet shows that norm_shift is stable in the
  two cycles before a tone is summed. Until both are in, the partition's
  sign-off fails its slack check, and the top's fails on the partition's
  minimum period.
- With the multicycle, the enable's path meets setup by 0.2 ps at sign-off,
  but the partition's timing views, which come from the layout's own
  extraction, would still carry the -8.2 ps. The top was not run on such
  views.
- The ``except`` lists name the nets of these runs. A new floor, or a router
  that moves other neighbours, changes them.
- Whole sign-off runs of both levels were not made.
