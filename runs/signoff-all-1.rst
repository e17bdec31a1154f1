Whole make signoff from a clean clone, A0 and B0
================================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
06d303e on this machine's 15 cores, from 18:31 to 21:32. Its first try, at
commit 1acf422, stopped after a minute: with ``-j2`` the B0 partition's ECO
started beside A0's synthesis and failed on the missing A0 database, since the
B0 rules read A0's products without naming them as prerequisites. Commit
06d303e runs the B0 half in a make of its own once A0's sign-off has ended.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - result
   * - partition ``iqc_chain`` to GDS
     - 18:33
     - the DEF, netlist and GDS of ``finish-7``, byte for byte
   * - top ``iqc_top`` to GDS
     - 18:54
     - the DEF, netlist and GDS of ``top-finish-6``, byte for byte
   * - sign-off ``iqc_chain``
     - 18:59
     - SIGNOFF PASS, setup +34.0 ps, hold +12.4 ps
   * - sign-off ``iqc_top``
     - 19:51
     - SIGNOFF PASS, setup +2.5 ps, hold +8.6 ps, DRC clean in the windows
       drawn
   * - B0 ECOs of both levels to GDS, base-layer XOR
     - 19:52
     - both B0 DEF and GDS files equal those of ``b0-eco-3`` and
       ``top-b0-eco-2``; 19 and 22 base layers match A0
   * - sign-off ``iqc_chain-b0``
     - 20:20
     - SIGNOFF PASS, setup +12.2 ps, hold +12.4 ps
   * - sign-off ``iqc_top-b0``
     - 21:11
     - SIGNOFF PASS, setup +2.5 ps, hold +8.6 ps
   * - own checks, A0 and B0
     - 21:32
     - all pass but ``utilization``

The sign-off figures that ``--record`` wrote equal those in
``runs/signoff.csv`` to the last digit. The own checks printed::

  xprop: PASS, 64 registers read and control outputs known at 6039 edges after reset
  utilization: FAIL, 52.3% of the 13923 um2 core from the synthesized netlist, 57.6% as placed in 3_place.def (limit 52%)
  m6_bands: PASS, 9 full-width bands hold 502 of 1455 M6 tracks (34.5%), with no wire, pin or obstruction in the layout and its abstract
  spares: PASS, 84 groups are 2.50% of the cell area, every row position within 14.9 um of a group, 84 spare flops clocked and on the chains (limits 2% and 20 um)
  channels: PASS, west strip 9.94, east strip -0.00, south strip 9.99, north strip 9.99, gap at x 159.4 9.94, gap at x 318.8 9.94, gap at x 478.2 9.94, spine at y 103.1 9.99 um (limit 10 um)
  flat_timing: PASS, func slow setup 6.3 hold 22.0, func fast setup 205.5 hold 8.6, shift slow setup 4503.6 hold 27.3, shift fast setup 4725.7 hold 11.2 ps

with the SLVT shares (6.4% and 3.7%), the top's spares (8.75%) and the scan
shift of both levels' A0 and B0 layouts passing as well. The utilization
miss stands in ``signoff/pending``, so the target ended with make's error,
as it should while any own check misses.

Open
----

- The top's DRC drew 282 of its 1,408 windows in each revision.
- The mutant draws differ a little between runs of the same design: the top's
  control figure was 90% here and 85% in ``top-finish-6``'s run.
