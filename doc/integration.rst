Integration notes
=================

Howlite-IQC is delivered as the hardened top ``iqc_top`` with its eight copies
of the chain partition ``iqc_chain`` inside. Chip integration places the top
as one macro between the decimators (south edge) and the main FFT (north
edge), with the register port and the timing inputs on the west edge.

Views
-----

``make`` builds every view from the committed sources into ``build/``. Nothing
in ``build/`` is committed.

.. list-table::
   :header-rows: 1

   * - view
     - partition
     - top
   * - synthesized netlist
     - ``build/iqc_chain/synth/iqc_chain.v``
     - ``build/iqc_top/synth/iqc_top.v``
   * - routed netlist, DEF
     - ``build/iqc_chain/final/``
     - ``build/iqc_top/final/``
   * - GDS
     - ``build/iqc_chain/final/iqc_chain.gds``
     - ``build/iqc_top/final/iqc_top.gds``
   * - LEF abstract
     - ``build/iqc_chain/views/iqc_chain.lef``
     - ``build/iqc_top/views/iqc_top.lef``
   * - Liberty (slow, typical, fast)
     - ``build/iqc_chain/views/iqc_chain_*.lib``
     - ``build/iqc_top/views/iqc_top_*.lib``
   * - SPEF
     - ``build/signoff/iqc_chain/parasitics/``
     - ``build/signoff/iqc_top/parasitics/``
   * - SDC
     - ``constraints/iqc_chain.sdc``
     - ``constraints/iqc_top.sdc``

Each Liberty view is written in a session with one corner loaded, from the
constraints without the driving cells, so that the fast view carries the fast
clock-to-output delays.

Clocks and resets
-----------------

- ``core_clk`` is 1.12 GHz and ``reg_clk`` 100 MHz, asynchronous to each
  other. Both enter on the west edge. The constraints give 27 ps of setup
  and 8 ps of hold uncertainty and 5% on-chip variation.
- In the shift mode both clocks run at 100 MHz with ``scan_en`` and
  ``scan_mode`` at 1.
- ``core_rst_n`` and ``reg_rst_n`` are asserted asynchronously and released
  through synchronizers in their own domains. The interface document gives
  the release edges and the least reset length.

Port timing
-----------

The constraints hold the samples and timing marks to an input delay of
360 ps and the corrected samples to an output delay of 400 ps, counted from
the mean clock arrival at the port registers. The register port has 5 ns each
way on ``reg_clk``. A sample crosses the block in 7 cycles, one less than the
combiner allows.

The port registers are clocked well after ``core_clk`` at its pin, because
the top's tree balances them with the partitions' own trees: 589 ps at SS and
351 ps at FF in the sign-off run of ``top-finish-3``, where the corrected
samples meet their 400 ps with 180 ps to spare. The decimators and the main FFT must therefore
be clocked from a point of the chip's tree that arrives with the same
latency, as the top's Liberty view gives it. Timed from ``core_clk`` at the
pin instead, the corrected samples would miss their 400 ps by far.

Power
-----

The top takes its supply from a bump array with VDD and VSS each on a 40 um
grid, offset by 20 um, landing on M9. M8 and M9 carry the mesh, M7 joins it to
the partitions' M6 supply pins. The static drop is shared as 0.8% inside the
partition and 1.7% at the top, with every SRAM counted active (3 mW for each
128x64 and 5 mW for each 256x64).

Software
--------

After a core reset, software writes DET_THRESHOLD for the receive gain in use
and CONTROL (estimate enable, vote threshold), then leaves the block to
estimate on every packet. Each packet's results appear in ESTIMATE, TONES,
PEAK and MASK, and STATUS shows which chains finished. An override
coefficient can replace a chain's estimate at any time, and it applies to
every sample from the register port's acknowledge on.
