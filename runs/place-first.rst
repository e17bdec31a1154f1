First placements of the chain partition
=======================================

These runs took the first synthesis through floorplan, power grid and global
placement with timing repair, at SS with the functional clock, ideal clocks
and estimated wires. All four ran on the same RTL and 8 threads, each in one
to two minutes from the netlist.

Fractional cells in layout (place-1 to place-2)
-----------------------------------------------

The first run missed by 46 ps, on 20 endpoints or more. Its port buffers and many
repair cells were fractional drives that synthesis had been kept from::

  1    0.4    9.8    1.6    1.6 ^ core_rst_n (in)
  3    2.9   70.8   52.5   54.1 ^ input162/Y (HB1xp67_ASAP7_75t_R)
  ...
  5    3.0   27.9   18.9   62.4 ^ remap5117/Y (NAND2x1p5_ASAP7_75t_SL)

The layout scripts now set the same dont-use list as synthesis, less the scan
flops and clock gates that they place themselves. The worst slack went from
-46.1 to -17.6 ps and the total from -346 to -56 ps.

Draws and effort (place-3 to place-4)
-------------------------------------

Raising the spare share from 2.2% to 2.5% of the cell area added 12 spare
groups and gave a new draw of the placement. It came out at -38.7 ps, with the
same ratio fetch path in the lead. Placement slack on this netlist moves by
20 ps from one draw to the next.

At high layout effort the same placement gave -22.3 ps in a trial run and
-17.9 ps in the flow (``place-4``), and it took less time than normal
effort, since repair converged sooner. We keep high effort.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - place-1
     - -46.1
     - -346
     - 20 or more
   * - place-2
     - -17.6
     - -56
     - 5
   * - place-3
     - -38.7
     - -262
     - 20 or more
   * - place-4
     - -17.9
     - -55
     - 8

In ``place-4`` five of the eight failing endpoints are ``u_ratio.u_fetch``
``c_addr`` bits, down to -17.9 ps, and the other three miss by less than 2 ps
(FFT butterfly sum, compensator products). The fetch path runs through about
35 cells in one cycle and is left to the RTL; ``synth-first.rst`` gives it.

Checks
------

- ``flow/check_floorplan.py`` passes on ``place-4``: die 159.408 x 97.2 um,
  59.3% utilization, macros in place, no cell in a halo, 380 pins on the
  north edge in order, supply pins on M6, nine M6 bands free and blocked,
  four chains of 1,690 flops, 96 spare groups at 2.4% of the cell area with
  no row position over 9.6 um from one. We saw it fail on two altered copies
  of the DEF: one with F2 turned to FN and ``rx_data[0]`` moved to the west
  edge on M4 (macros and pin side failed), one with a scan link cut and a VDD
  strap moved into a band (scan and M6 bands failed).
- ``make equivalence`` proves the placed netlist of ``place-2``, ``place-3``
  and ``place-4`` equal to the RTL, in about 30 s, with scan enable and scan
  mode held at 0.
- ``signoff run signoff/iqc_chain.toml --early build/iqc_chain/3_place.def``
  passes lock, taps, exceptions, constrained and sdc in both modes and ends
  ``SIGNOFF PARTIAL``, the best an early run gives. Before the partition's
  configuration gave its port budgets, sdc failed on every port ("no
  [[timing.port]] gives input_ns"); the budgets of the plan cleared it.
- Each layout stage runs with ``--no-guess`` and a run record. The first such
  run of the placement stage failed on six supply pins of the scan output
  buffers, which the stitch script had left off the supply nets::

    power_grid: 6 supply pin(s) are on no net (scan_out_buffer_0/VDD, ...)

  The stitch script now connects them. A copy of the constraints that named
  a port that does not exist stopped the floorplan stage at that line
  (``STA-0366 port 'cfg_det_thresh[*]' not found``). After the fix the flow
  gave ``place-4`` again to the picosecond (``place-5``).

Not checked
-----------

Hold, clock skew, routing and drop wait for the later stages. The spare
share sits at 2.4% before the clock tree; the tree and hold repair add cells
that are not spares, so it has to be read again after routing.
