Top hold buffers and the clock structure
========================================

``top-finish-7`` carried 2,573 hold buffers, 1,277 of them on the sample
inputs and 822 on scan links (``runs/top-hold-buffers.rst``). We read its
finished database at FF with its own SPEF, one corner a session, and then
laid the top out again with changes to the clock structure, each to GDS by the
flow on the partition ``finish-8`` (``runs/utilization-recovery.rst``).

Sample inputs
-------------

The earlier record found the input strips clocked 33 to 60 ps after the
register that the budgets count from. Read as sign-off reads it, midway
between the early and the late arrival, the input strips arrive with the
other registers: their median late arrival at FF is 375.7 ps against 389.5 ps
for the columns, and sign-off's port-skew check found them within 32.5 ps of
the port registers' mean. What asks for the hold buffers is the derate. An
input delay counts from the reference register's early arrival, and no part
of the clock path that the reference shares with the input register is
credited, so the 5% early and late derates open about 36 ps on 350 ps of
latency. On ``rx_data[23]`` into ``gen_input[0]`` the path without its
buffers misses by 47.5 ps (331.2 ps early arrival of the reference, 376.7 ps
late arrival of the input register, 6.3 ps hold time and 8 ps uncertainty,
against 12 ps of port buffer and wire). The repair after the tree, on
placement estimates, had put in eight buffers where five would have done, and
the bit ended with +32.7 ps.

The clock-structure lever is a lead for the input strips, which sign-off
bounds: the port registers must stay within 5% of the period (44.6 ps) of
their mean at every corner. Two ways were tried:

- ``top-lead-2``: latency targets at the input strips' clock pins for the
  tree builder, 25 ps ahead of the rest. The builder met them by making the
  rest of the tree about 30 ps later, partition pins 14 ps and the columns
  35 ps, so the partitions' outputs into the columns needed more hold
  buffers, and the insertion delay grew. Dropped.
- ``top-strips-1`` (``flow/top/strips.tcl``): after the tree, each input
  strip's clock gate takes its clock at the input of its leaf buffer where
  that buffer's delay is within 32 ps at SS (six strips, 28 to 32 ps
  earlier), and each output strip's gate gets a copy of its leaf buffer in
  front (27 to 38 ps later), so that the mean of the port registers stays.

Scan links
----------

The chains were stitched by place after the first global placement, before
the tree existed. A link between two flops whose clock paths part near the
root carries the derates of most of the latency however short it is. In
``top-finish-7`` 143 column links parted eight or more clock cells above the
capturing flop, and with another tree (``top-lead-2``) 285 did, which is why
the count of hold buffers moved so much from run to run. After the tree each
chain is now stitched again with the flops of one leaf net together, leaves
in the order in which the chain first reached them (``flow/top/scan_order.tcl``,
2,193 scan inputs moved, 77 buffers left without a load removed). In
``top-strips-1`` 2,441 of the 2,644 column links share their leaf.

Results
-------

.. list-table:: hold buffers by ``flow/top/hold_report.py`` on the final netlists
   :header-rows: 1

   * - source -> sink
     - ``top-finish-7``
     - ``top-lead-2``
     - ``top-order-1``
     - ``top-strips-1``
   * - port -> ``gen_input`` D
     - 1,277
     - 815
     - 1,674
     - 951
   * - scan links (SI)
     - 822
     - 1,139
     - 121
     - 117
   * - columns and partition peak maps -> ``gen_column`` D
     - 183
     - 227
     - 247
     - 242
   * - ``gen_output`` -> port
     - 12
     - 90
     - 101
     - 351
   * - all
     - 2,573
     - 2,591
     - 2,460
     - 1,942

``top-order-1`` has the new scan order alone. Its sample inputs took more
buffers than ``top-finish-7``'s with a tree of the same kind, which shows how
much that count hangs on where the reference register falls. The output
strips' lag in ``top-strips-1`` costs buffers at the outputs, most of them
put in by the repair on global routes.

``top-strips-1`` failed sign-off's port-buffer check: the repair at
placement had taken out the buffer of ``timing_pkt_detect``. Keeping all
port buffers from repair left the partitions' scan inputs 10.9 ps short at
the clock-tree stage, and with those buffers left free the route stage's
routability forecast stopped the next two tries on the spine. The route stage
now ends by giving a buffer back, beside its pin, to each input that meets
logic directly, and routing its nets again: ``top-finish-8`` is
``top-strips-1`` with four such buffers (``core_rst_n``, ``scan_in[2]``,
``scan_in[10]`` and ``timing_pkt_detect``).

.. list-table:: the layouts
   :header-rows: 1

   * - figure
     - ``top-finish-7``
     - ``top-finish-8``
   * - cells placed, cell area
     - 21,669, 2,894.5 um2
     - 19,966, 2,761.5 um2
   * - spare groups
     - 172 (9.44%)
     - 95 (5.47%)
   * - setup / hold in the flow, functional
     - +18.7 / +10.1 ps
     - +44.5 / +10.2 ps
   * - sign-off setup at SS / hold at FF
     - +16.1 / +8.3 ps
     - +37.1 / +9.3 ps
   * - port registers from their mean at SS / FF, by sign-off
     - 30.5 / 32.5 ps
     - 36.8 / 40.2 ps (limit 44.6)

The sign-off figures of ``top-finish-8`` come from ``signoff run
signoff/iqc_top.toml --only slack,electrical,clocks`` on this build, all
three passing. The port registers are now 4.4 ps inside the limit at FF. The
one that sets the figure is an output strip's ``corrected_valid``, which
arrives early against the mean that the lagged output strips have moved.

The crowded spine of top-hold-2
-------------------------------

``top-hold-2`` left out the hold repair after the tree and was stopped by
the route stage's routability forecast at the spine of column 2 (x = 405 to
420 um). A trial here with fewer spare groups and the tree builder's latency
targets, on the partition ``finish-7``, stopped the same way at the same
place (x = 392 to 420 um, y = 100 to 119 um, 42,653 violations forecast),
while ``top-lead-2``, with the same changes on ``finish-8``, passed. We
counted the cells in that window in the clock-tree databases: 126.0 um2
(23.7% of the window) in ``top-finish-7`` and 128.1 um2 (24.1%) in the trial,
so the cell density there did not change. The window lies between the pin
edges of column 2's two partitions. We have not found why the forecast turns
there, and list it as unexplained.
