Hold buffers of the top
=======================

The top carried 6,272 hold buffers in ``top-finish-3``, 3,838 in
``top-finish-4`` and 5,224 in ``top-finish-6``, against 2,412 in the
partition ``finish-7``. The databases of the first two are gone, so we read
``top-finish-6`` only: its final netlist with ``flow/top/hold_report.py``,
the layout tool's logs of its stages, and its hold slack on the final layout
(the SDC read on the finished database with its own SPEF, one corner a
session, as sign-off reads it).

Where they sit
--------------

``python3 flow/top/hold_report.py build/iqc_top/final/iqc_top.v --lef
build/iqc_top/iqc_chain.lef`` follows each chain of buffers named ``hold*``
from the net that feeds it to the pins that it drives, and traces the feeding
net back through logic to registers, partition outputs or ports::

  5224 hold buffers in 1890 chains, longest 12 buffers, median 2
  by sink pin: D 3257, SI 1327, logic 421, port 127, several 87, SE 5
  buffers  source -> sink
     1541  port -> gen_input.D
     1332  gen_column + iqc_chain.peak_map -> gen_column.D
      747  gen_column -> gen_column.SI
      151  gen_column -> gen_column.D
      141  gen_input -> gen_input.SI
      123  gen_output -> port

A third of them delay the sample inputs into the input strips' registers, a
quarter sit between the partitions' peak maps and the column vote counters,
and a quarter are on scan-in pins. The partition's own 2,412 are mostly on
scan-in pins (1,184) and inside the FFT and smoother.

When they came
--------------

.. list-table::
   :header-rows: 1

   * - stage of ``top-finish-6``
     - hold buffers inserted
     - worst hold before the repair
   * - clock tree, repair on placement estimates
     - 1,889
     - -91.9 ps at ``gen_input[0].u_input.sample[23]``
   * - global route, during setup repair
     - 662
     -
   * - global route, hold repair
     - 2,641 for 171 endpoints
     - +0.02 ps, against the 10 ps margin
   * - extracted wires, repair rounds
     - 44
     -

The global-route hold repair put in half of the top's buffers, about 15 an
endpoint, to lift endpoints that already met by 10 ps. On the finished layout
the same paths have far more slack than the margin:

.. list-table::
   :header-rows: 1

   * - paths at FF (SS)
     - endpoints
     - worst hold slack
     - median
   * - sample inputs to the input strips
     - 290
     - +24.5 ps (+51.2)
     - +60.2 ps (+121.7)
   * - partition outputs to top registers
     - 1,872
     - +45.7 ps (+132.8)
     - +122.2 ps (+280.8)

The input strips' registers are clocked 33 to 60 ps after the register that
the port budget counts from (``spare_146_SDFHx1`` in this session, 342 ps).
With the hold time and the 8 ps uncertainty that asks for three to five
buffers a bit, and the two bits that we traced have six and eleven.
We have not found why the global-route estimate asked for so many. The
buffers cost area and, on the top's worst setup path, 130 ps (five buffers
between ``u_chain3/peak_map[74]`` and the column counter,
``runs/signoff-top-3.rst``).

Trial without the global-route hold repair
------------------------------------------

``top-hold-1`` restarts from the clock-tree database of ``top-finish-6``
with one line less in the route stage, the ``repair_timing -hold`` on global
routes, so that hold is repaired only on extracted wires. It ran the route and
finish stages at four threads in a scratch build (the make flow runs the top
at six), without a GDS. Sign-off's slack and electrical checks read it
(``signoff run signoff/iqc_top.toml --only slack,electrical``, SIGNOFF
PARTIAL, both checks pass).

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-finish-6``
     - ``top-hold-1``
   * - hold buffers (``flow/top/hold_report.py``)
     - 5,224
     - 2,573
   * - of them, partition outputs to the column counters
     - 1,332
     - 183
   * - of them, sample inputs to the input strips
     - 1,541
     - 1,277
   * - cells placed, cell area
     - 24,319, 3,122.8 um2
     - 21,669, 2,894.5 um2
   * - setup / hold in the layout tool, functional mode
     - +10.4 / +10.2 ps
     - +18.7 / +10.1 ps
   * - sign-off setup at SS / hold at FF
     - +2.5 / +8.6 ps
     - +16.1 / +8.3 ps
   * - router violations, antenna faults
     - 0, 0
     - 0, 0

The repair on extracted wires added 34 buffers. The sample inputs keep most
of theirs, which the repair after the clock tree put in on placement
estimates (1,889 buffers at a worst -91.9 ps).

A second trial, ``top-hold-2``, left out the hold repair after the clock
tree as well, from the placed database of ``top-finish-6``. The tree stage
ended with 18,126 cells against 19,993, but the route stage's routability
check stopped it: a first detailed routing of a copy left 21,245 violations
among 18,259 nets (``top-finish-6``: 5,163 among 20,126), in 4.6 um tiles on
the spine at x = 250 to 260 um and 405 to 420 um, y = 105 to 109 um. We have
not found why fewer cells crowd the spine more, so the repair after the tree
stays.

The route stage has since dropped that repair. ``top-finish-7``, the top
laid out again by the flow at six threads, has the trial's DEF byte for byte
(``runs/signoff-top-4.rst``).

Open
----

- The repair after the clock tree, on placement estimates, still puts
  about 1,300 buffers on the sample inputs that the finished layout does
  not need. Leaving it out crowded the spine (``top-hold-2``), and a smaller
  margin there has not been tried.
- The spread between ``top-finish-3`` and ``top-finish-4`` is not explained.
