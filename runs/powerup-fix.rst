Power-up fix of the register port
=================================

At power-up with the core reset released before the register port's reset,
the core performed a request that nobody made. In a random power-up state the
port's request register ``core_req``, the held request and the acknowledge
synchronizer have no reset until the port's first reset edge. The core's
request synchronizer and ``core_ack`` have none at all, and the core takes
any request that it sees once it leaves its own reset. A core that leaves
reset before the port has had a ``reg_clk`` edge in reset therefore takes the
power-up ``core_req`` as a request and performs it with the power-up held
address and data, and the port's reset that follows does not undo it. The
same window opens with both resets together and the core reset at its least
four cycles: the core samples the request about 11 core periods after the
assertion, and the port clears it at its first ``reg_clk`` edge in reset, up
to 10 ns after it. Before its first reset the port could also raise
``csr_ack`` with ``csr_req`` low, from a power-up ``core_req`` and acknowledge
synchronizer.

Fix
---

A core-side fix cannot work. The core would have to hold off its first take
until it has seen the port reset, and after a core reset alone it cannot tell
a request pending at the port, which the interface says it performs, from a
power-up one. The requester can: it holds ``csr_req`` high for a real request
and keeps it low from power-up until the port has left its reset. So the
port ANDs its request register with ``csr_req`` on the way to the core's
synchronizer, and sets ``csr_ack`` only while ``csr_req`` is high
(``eco/powerup/rtl.patch``). The requester changes ``csr_req`` only while
``core_req`` is low, which a new assertion in the port checks, so the value
that crosses still changes with ``core_req`` alone, and every cycle count of
the port stays as it was.

The fix goes to B0's top, after its own patch, and to the 1.2 GHz grade's
top. A0 ships as it is, with the fault and the power-up order that avoids it
in the interface specification. Both tops take the fix by the same ECO in
spare cells (``flow/eco/top_powerup.tcl``): one AND2x2 from the group nearest
the first stage of ``u_req_sync``, one from the group nearest ``csr_ack``, with
``csr_req`` tapped behind its port buffer.

Unit bench
----------

The top unit bench forces a pending write into the port as a power-up state,
with the core's side ready to take it at once, and runs two orders: the core
reset released 11 cycles after power-up and the port reset 21 core cycles
later, and both resets together just after a ``reg_clk`` edge with the core
reset at four cycles. It then reads ID and every RW register, for writes to
CONTROL, DET_THRESHOLD, OVERRIDE(3) and OVERRIDE_EN(5), and counts every rise
of ``csr_ack`` while ``csr_req`` is low.

.. list-table::
   :header-rows: 1

   * - RTL
     - writes that reached their register
     - ``csr_ack`` without a request
     - whole bench
   * - A0 (``top_units_a0``)
     - 7 of 8: all four with the core reset first, and three of four with
       both together (the CONTROL case's phase missed the window)
     - 1, from the power-up with the acknowledge through the synchronizer
     - fails, as it must
   * - with the fix
     - 0 of 8
     - 0
     - 1,203 checks pass

The first version of the port's assertion compared ``csr_req``'s change with
``$past(core_req)``, which is the value before the edge that lowers
``core_req`` at the acknowledge, and it fired on the first ordinary read. It
compares with ``core_req`` in the cycle of the change. The locked top-level
bench passes all eleven runs on the fixed RTL at 833.3 ps.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - start
     - spares
     - nets rerouted
     - setup / hold in the flow
   * - ``top-b0-eco-5``
     - ``top-finish-8``, with the flag of ``top-b0-eco-4`` first
     - the flag's 9 gates and flop in groups 24, 37 and 79 as before;
       ``spare_79_AND2x2`` (request, 15.1 um from its nets' pins) and
       ``spare_24_AND2x2`` (``csr_ack``, 4.7 um)
     - 30; 3 nets moved by the router
     - +41.5 ps / +10.3 ps
   * - ``top-1200-eco-1``
     - ``top-1200-2``
     - ``spare_37_AND2x2`` (request, 12.6 um) and ``spare_24_AND2x2``
       (``csr_ack``, 4.7 um)
     - 7; none moved
     - +22.9 ps / +10.3 ps

No cell was added, removed, moved or resized in either, and the base layers
of the B0 top equal A0's (``checks/base_xor.py``, 22 layers). The grade's
``top-1200-2`` was laid out again first and came out as recorded, +22.9 ps
and +10.3 ps in the flow.

A new run of the grade's top from the fixed RTL was not taken. The fixed RTL
synthesized as A0's top differs from A0's netlist throughout (11,799 cells
against 11,608, worst estimated slack -34.4 ps against -84.6 ps), so its
layout would be a new one, and the grade's top keeps only 1.5 ps of its port
register spread. That synthesis serves as the grade's reference netlist for
the equivalence of the ECO layout.

Sign-off
--------

``csr_req``'s input delay of 5 ns is longer than the core period that bounds
the crossings, so its new path into the synchronizer gets its own bound of
one ``reg_clk`` period in revisions with ``POWERUP_FIX`` (constraints of the
top). With that bound the flow's timing of the B0 top was +41.5 ps. The
first whole sign-off of the B0 top then failed crossings, 7 of 8 items: a
bounded input counts as asynchronous, and ``csr_req`` into
``u_regfile.u_req_sync.meta`` was unlisted::

  FAIL  crossings    7 of 8 items passed, 166 s
  func  csr_req  asynchronous  u_regfile.u_req_sync.meta  core_clk  UNLISTED

Both inputs of the AND are now listed as synchronizer crossings, each gated
by the other, and crossings passed 9 of 9 items in a run of its own.

Whole sign-off runs with ``--record`` on both ECO layouts, built from commit
85cee3e, then wrote the rows of ``runs/signoff.csv``. The grade's top read the
grade partition's run beside it, which passed with its recorded figures. No
run of the B0 partition had been made in that build, so the B0 top failed
only ``levels``, which wants the partition's own run on the same GDS.

.. list-table::
   :header-rows: 1

   * - level
     - result
     - setup at SS
     - hold at FF
     - power
     - drop
     - exceptions, endpoints
   * - ``iqc_top-b0`` before (release 1.1)
     - SIGNOFF PASS
     - +37.2 ps
     - +9.4 ps
     - 339.6 mW
     - 1.36%
     - 12, 992
   * - ``iqc_top-b0``, ``top-b0-eco-5``
     - every check but ``levels``
     - +37.2 ps
     - +9.4 ps
     - 339.6 mW
     - 1.36%
     - 13, 994
   * - ``iqc_top_1200`` before (release 1.1)
     - SIGNOFF PASS
     - +22.4 ps
     - +9.3 ps
     - 363.9 mW
     - 1.45%
     - 12, 992
   * - ``iqc_top_1200``, ``top-1200-eco-1``
     - SIGNOFF PASS
     - +22.4 ps
     - +9.3 ps
     - 363.9 mW
     - 1.45%
     - 13, 994

The new exception is the bound on ``csr_req``, which sign-off's timing audit
lists as starting at ``csr_req`` and ending at
``u_regfile.u_req_sync.meta``. The mutant runs left the same survivors as before, all of them in the
partition's logic and set aside in the top's mutant record
(``runs/mutants-top.rst``). The release run that signs off all six levels
together is ``runs/release-1.2.rst``.
