Runs
====

``runs.csv`` has one line for each run of the partition and top flows that we
kept, and the records named in it tell what a run decided. Runs are named by
their last stage, with ``top-`` in front for the top, and counted from 1. The
metal-only ECOs of the B0 respin are ``b0-eco`` and ``top-b0-eco``, and the
1.2 GHz grade's top ECO is ``top-1200-eco``.

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - ``wns_ps``, ``tns_ps``
     - worst and total setup slack at SS, with 5% derates and the 27 ps
       uncertainty; at synthesis the estimate of the synthesis tool
   * - ``hold_ps``
     - worst hold slack at SS; before the clock tree the clocks are ideal
   * - ``overflow``
     - density overflow at the end of global placement; routing overflow from
       global routing on
   * - ``drc``
     - router violations, once the design is routed
   * - ``cells``, ``cell_area_um2``
     - standard cells without taps, and their area; at synthesis without the
       SRAMs
   * - ``utilization_pct``
     - cells, spares and SRAMs over the core

A blank field was not measured in that run. Placement times the design with
ideal clocks and estimated wires, so its slack leaves out the clock tree and
routing.

``signoff.csv`` holds the main figures of the last whole sign-off run of
each design, written by ``signoff run --record``. The sign-off's ``record``
check holds later runs to them.
