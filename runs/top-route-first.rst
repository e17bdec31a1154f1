First routes of the top
=======================

These runs took the top of ``top-place-31`` (no column regions) through global
and detailed routing. Each ran on six threads, and the route stage took six
to seven minutes, most of it in detailed routing.

Crosstalk buffers (top-route-1)
-------------------------------

Repair on the global routes buffered almost every net that runs over a
partition. The layout tool found 9,459 nets into or over the blocks that it
judged to need sharper edges, and put 11,958 buffers into 10,327 nets.

The layout tool cures nets over hardened blocks against crosstalk unasked, and
no sign-off limit calls for it. The 12,000 buffers filled the spine, and the
setup miss that followed (-65.5 ps) came from ``scan_mode`` into the
``reg_clk`` flops, which the core clock's bound on crossings held to one core
period in the flow's mode. The top's hooks turn the cures off, and the flow's
constraints no longer time the test pins into ``reg_clk``. Repair on the
global routes then inserted 609 buffers in 608 nets (``top-route-2``).

Pins under the partition's obstruction (top-route-2)
----------------------------------------------------

Detailed routing stopped after its first round with 5,781 violations, which
lay at obstructions, pins or supply wires and did not move between rounds.

Of these, 2,845 were M6 shorts and 1,189 M5 shorts with a partition, all at
its pins, for example ``net:_2188_ inst:u_chain0`` at (19.813, 103.104) on M6.
The abstract closes M5 to 23 nm past the partition's edge, over its own pins,
so the router could only drop a via on a pin, and the via's M6 pad lay in the
partition's M6 obstruction. ``flow/top/abstract.py`` now writes a copy of the
abstract with M5 open along each pin's track. Opened to 0.036 um from the pin's
centre line, the wide obstruction beside the track still asked for the
wide-metal spacing, and the next run left 7,569 violations, 2,388 of them M5
spacing to the partition. With a design rule width of 0.024 um on that
obstruction, which is the width of the partition's wires beside its pins,
detailed routing closed with no violation (``top-route-3``).

Pins against the straps (top-route-3)
-------------------------------------

The check after the last repair found 34 violations, all M5 spacing between a
top pin on the south or north edge and the M5 pad of a supply via stack::

  violation type: Metal Spacing
  	srcs: net:rx_data[2] net:VDD
  	bbox = (18.9600, 0.1920) - (18.9840, 0.2430) on Layer M5

The M7 straps reach the first rail inside the edge through these stacks. The
floorplan now keeps edge pins 0.356 um from a strap's centre line, which moves
them by up to eight tracks.

Port delays on the routed top (top-finish-1)
--------------------------------------------

The first layout that routed clean met setup by 0.9 ps in the flow, and
sign-off missed by 5.9 ps on eight sample inputs::

  fail setup/func/SS: -0.005898 ns (at least 0), rx_data[89] to
  gen_input[2].u_input.sample[25]$_DFF_P_/D; 8 of 8878 endpoints miss

The port delays count from the register nearest the mean clock arrival, and
that register is picked by its arrival when the constraints are read. The
route stage read them before any wires, and its pick came out 6.8 ps kinder to
the inputs than the pick on extracted wires, which is sign-off's. The route
stage now reads the constraints again on the extracted wires before its last
repair, which then aims at 15 ps of setup slack. With the same placement, tree
and global routes, the flow's last repair and sign-off's slack compare as
follows:

.. list-table::
   :header-rows: 1

   * - last repair
     - flow setup (ps)
     - sign-off setup (ps)
   * - constraints read before the wires, no margin
     - +0.9
     - -5.9
   * - read on extracted wires, no margin
     - +0.6
     - -1.2
   * - read on extracted wires, 15 ps margin
     - +15.8
     - see ``signoff-top-1.rst``

The sample inputs carry 4 to 12 hold buffers each, from the clock tree and the
global routes, and keep about 90 ps of hold slack at FF, so their setup is
what the margin buys back. Hold at the inputs needs a path of about 60 ps at
FF, because the input delay of 0 counts from one register's early arrival and
the input register's late arrival lies 5% of a 370 ps latency on each side of
it.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - buffers on global routes
     - router violations
     - WNS on global routes (ps)
     - routed WNS (ps)
     - routed hold (ps)
   * - ``top-route-1``
     - 11,958
     - not run to the end
     - -65.5
     -
     -
   * - ``top-route-2``
     - 609
     - 5,781
     - -32.8
     - not repaired
     -
   * - ``top-route-3``
     - 368
     - 34
     - -56.7
     - +5.2
     - +10.0
   * - ``top-finish-1``
     - 246
     - 0
     - -7.4
     - +15.8
     - +10.2

Slack on global routes is after their repair, and the routed figures are the
flow's, on extracted wires at SS with hold at FF. Global routing left one gcell
edge a track short in ``top-finish-1`` and none in the others.

Not checked
-----------

Crosstalk itself is not judged anywhere, by the flow or at sign-off, now that
the cures are off. The routed timing in this table is the flow's estimate.
Sign-off's figures are in ``signoff-top-1.rst``.
