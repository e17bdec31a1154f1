First sign-off of the chain partition
=====================================

The first whole sign-off run took ``finish-2``, the routed and filled layout
of the frozen RTL on the 149.472 x 93.15 um die::

  signoff run signoff/iqc_chain.toml --out build/signoff/iqc_chain

It ran for 34 minutes and ended::

  SIGNOFF FAIL iqc_chain (not signed off): 24 passed; failed: mutants, ir, clocks, record;
  not applicable: frozen, antenna, rebuilt, levels, goals, faults

Timing passed in both modes at all three corners, as did placement, routing
(no router violation, no open or short), DRC, LVS, equivalence with the
synthesized netlist and the RTL, crossings, structure, gate simulation and
power (41.5 mW on the workload).

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS, functional (ps)
     - hold WNS (ps)
   * - SS
     - +21.4
     - +8.5
   * - TT
     - +243.1
     - +8.1
   * - FF
     - +291.8
     - +5.6

The worst setup path runs from ``sample[25]`` into the compensator's
``wi_ah[17]``, and the worst hold path from ``rx_data[12]`` into
``sample[12]``.

Clock slew
----------

::

  fail slew/func/TT: 80.254 ps (at most 60), spare_57_SDFHx1/CLK; 162 of 5505 pins over

All 162 pins sat on the six leaves on which the clock tree stage had hung an
SRAM clock pin. The SRAM pin takes 25 fF, and its wire ran up to 30 um, which
the leaf buffers had not been sized for. Each SRAM now gets a buffer of its
own beside its clock pin, a copy of the chosen leaf buffer on the same input
net. The leaf sinks then peak at 41.7 ps at TT.

Drop
----

::

  fail drop/VDD: 0.98286 % (at most 0.8), 6.88 mV at u_sram_s.u_ram (89.8, 10.8)
  fail drop/VSS: 1.2534 % (at most 0.8), 8.77 mV at u_sram_s.u_ram (89.8, 10.416)

The average drop is 0.24 mV, and the worst lies on S, which draws 6.1 mW
with the 3 mW that the limits add. The partition is fed over its whole M6
straps, so the drop is in the M5 mesh over the SRAM and the SRAM's M4 bars:
at a 5.4 um pitch only three M5 pairs cross a 16.72 um wide SRAM. The macro
grid now lays its own M5 pairs over the SRAMs at a quarter of the core pitch,
1.35 um, and ties them to the M6 straps as well. The grid's halo around the
SRAMs was dropped at the same time, because with the core mesh cut back over
the halo the rails along the upper SRAMs' north edges had no via up.

Mutants
-------

::

  fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
  survivor 5 (all): rtl/iqc_ratio_fetch.sv:145: bit 0 of a constant inverted in
    'if (phase >= 4'(5 * lane) && phase < 4'(5 * lane + 3)) begin'
  survivor 17 (all): rtl/iqc_sram_128x64.sv:11: u_fft.u_crossbar.g_bank[0].word[47] stuck at 1
    at pin wd_in of u_sram_f0.u_ram
  survivor 18 (all): rtl/iqc_reset_sync.sv:13: u_reset_sync.meta stuck at 1

This check is on the RTL and the benches, and no layout change moves it. It
is listed in ``signoff/pending``.

Record
------

::

  error run: runs/signoff.csv has no row for iqc_chain: run once with --record, and commit it

The next whole run is made with ``--record``.

Not checked
-----------

The SRAM views are typical only, so the paths through the SRAMs and their
share of the power and drop are estimates.
