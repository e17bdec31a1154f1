Clock tree and routing on the first die
=======================================

These runs took the placement ``place-7`` (first die, 159.408 x 97.2 um,
``synth-3``) through the new clock tree, routing and fill stages, at SS and FF
with 8 threads. Each stage takes under a minute.

SRAM clock pins (cts-1, cts-2)
------------------------------

The SRAM clock pins come off their nets before the tree is built and go back
on a leaf of their own clock's tree afterwards. In ``cts-1`` each SRAM took
the leaf whose driver was nearest. Six of the seven came within 20 ps of
their trees' flops, but S took ``clknet_leaf_0_core_clk``, a short branch
that also serves clock gates, and was clocked 60 ps early at the slow corner::

  u_sram_s.u_ram/clk   (core_clk ^) r 156.02:185.70
  LEAF clknet_leaf_0_core_clk   6 pins   141.42 169.35
  (the other 135 leaves of core_clk: 192.2 to 228.3 ps)

``cts-2`` takes the nearest leaf whose arrival lies within 10 ps of the
median leaf of the same tree. All seven then lie within 4 ps of their
medians, S 46 um from its leaf's driver. Hold into S got 36 ps worse
(-61.8 ps before repair at ``wd_in[35]``), which repair covers.

The first hold repair also left seven slew faults: hold buffers of BUFx2 in
front of SRAM write data that a register drives to nine 5 fF pins
(348 ps against 320). ``repair_design`` now runs again after hold repair.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - hold WNS (ps)
     - hold buffers
     - S clocked against its flops
   * - cts-1
     - +16.4
     - +10.0
     - 1,629
     - 60 ps early
   * - cts-2
     - +14.7
     - +10.0
     - 1,853
     - within 4 ps

Repair ran at high effort in ``cts-2``, as in placement. It took 42 s
against 26 s and came out 1.7 ps worse, within the spread between draws.

Stacked SRAMs (route-1, route-2, finish-1)
------------------------------------------

Global routing of ``cts-2`` left no gcell over capacity (the tightest place
at 98%), and repair on the global routes kept +11.8 ps setup and +10.1 ps
hold. Detailed routing ended with five violations, all where an upper SRAM
stands on the lower one::

  violation type: Metal Spacing
    srcs: net:_0587_ inst:u_sram_f0.u_ram
    bbox = (16.6960, 21.6000) - (16.7200, 21.6480) on Layer M4
  violation type: Short
    srcs: net:_0395_ net:VSS
    bbox = (66.7680, 21.6480) - (66.7930, 21.6720) on Layer M4

The lowest pin of the upper SRAM (``rd_out[0]``) can only be reached on M4
against the top edge of the lower one. In ``route-2`` the upper SRAMs stood
1.08 um higher, which put their pins between the M4 tracks (0.048 um pitch),
and the router stopped because it found no access point for 356 pins, the
first ``u_sram_f3.u_ram/rd_out[0]``.

The gap is now 0.96 um, 20 tracks. ``finish-1`` routed with no violation and
went on to fill, extraction and GDS: +19.4 ps setup and +9.4 ps hold on the
extracted wires.

Messages passed
---------------

The stages run with ``--no-guess``, which stopped them at four messages that
we pass by name in the hooks, each for a reason that the hook gives: the
fast libraries' extra XOR2 and XNOR2 arc group, the lack of antenna rules in
the kit, supply shapes of the edge rows that reach up to 23 nm past the die,
and the technology LEF's density rules, which concern fill.

Not checked
-----------

These runs were not signed off. The die was resized at RTL freeze before the
first sign-off run (``resize-freeze.rst``).
