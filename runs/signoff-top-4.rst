Top with hold repaired on extracted wires
=========================================

``runs/top-hold-buffers.rst`` found that half of ``top-finish-6``'s hold
buffers came from the hold repair on global-route estimates, for endpoints
that met already, and that the trial ``top-hold-1`` without that repair read
+16.1 ps of setup in sign-off. The route stage now leaves hold to the repair
on extracted wires (commit of this record). ``top-finish-7`` is the top laid
out again by ``make top-gds`` from the unchanged clock-tree database of
``top-finish-6``, at the flow's six threads, and its DEF equals the trial's
byte for byte.
``top-b0-eco-3`` is the B0 top's ECO on it, by ``make b0-top-gds b0-xor``
with the partition's B0 views of ``b0-eco-3``.

Both whole sign-off runs went side by side (``-j 8`` and ``-j 6``), each on
its own folder, with the partition's runs of ``finish-7`` and ``b0-eco-3``
beside them.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-finish-6``
     - ``top-finish-7``
     - ``top-b0-eco-2``
     - ``top-b0-eco-3``
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS
     - +2.5 ps
     - +16.1 ps
     - +2.5 ps
     - +16.2 ps
   * - hold at FF
     - +8.6 ps
     - +8.3 ps
     - +8.6 ps
     - +8.3 ps
   * - cells placed, cell area
     - 24,319, 3,122.8 um2
     - 21,669, 2,894.5 um2
     - same as A0
     - same as A0
   * - hold buffers
     - 5,224
     - 2,573
     -
     -
   * - power, static drop
     - 339.9 mW, 1.36%
     - 339.7 mW, 1.36%
     - 339.9 mW, 1.36%
     - 339.7 mW, 1.36%
   * - ECO: spare gates, nets rerouted
     -
     -
     - 9 and 1 flop, 42
     - 9 and 1 flop, 26
   * - DRC in the 282 windows drawn
     - clean
     - clean
     - clean
     - clean

The worst setup path is now ``scan_in[15]`` to ``u_chain3/scan_in[3]`` in
the functional mode, a port path, and no longer the partition-to-column path
with five hold buffers on it. The B0 ECO took 9 spare gates and one spare
flop in groups 17, 40, 83 and 147, and its ``[frozen]`` table changed by one
net:
``net4896`` is no longer rerouted and ``net6052`` gains a V1 via whose M1 pad
lies inside a cell pin. The base-layer XOR of ``top-finish-7`` and
``top-b0-eco-3`` matched on 22 layers.

Own checks
----------

On ``top-finish-7`` and ``top-b0-eco-3``::

  flat_timing: PASS, func slow setup 12.7 hold 20.1, func fast setup 202.6 hold 8.3, shift slow setup 4510.1 hold 27.2, shift fast setup 4728.5 hold 7.0 ps
  slvt_share: PASS, 4.2% of 21669 cells are SLVT in iqc_top.def (limit 28%)
  channels: PASS, west strip 9.94, east strip -0.00, south strip 9.99, north strip 9.99, gap at x 159.4 9.94, gap at x 318.8 9.94, gap at x 478.2 9.94, spine at y 103.1 9.99 um (limit 10 um)
  spares: PASS, 172 groups are 9.44% of the cell area, every row position within 14.1 um of a group, 172 spare flops clocked and on the chains (limits 2% and 20 um)

and the scan shift passed on all 19 chains of both. Flat timing's shift-mode
hold at FF fell from +11.2 to +7.0 ps.

Not run
-------

``make signoff`` has not run from a clean clone since this change; the last
such run (``runs/signoff-all-1.rst``) built ``top-finish-6``.
