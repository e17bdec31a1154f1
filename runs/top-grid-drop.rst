Supply drop of the top at sign-off
==================================

The first whole sign-off of the routed top (``top-finish-1``) failed the drop
check on both rails, against the top's share of 1.7%::

  fail drop/VDD: 2.2406 % (at most 1.7), 15.7 mV at u_chain3 (562.896, 52.934)
  fail drop/VSS: 2.1606 % (at most 1.7), 15.1 mV at u_chain4 (84.672, 156.361)

Our own estimate (``make top-drop``) had put the same grid at 1.05% with 60 mW
a partition, against the 41.6 mW that the partition's sign-off measured. The
estimate read the platform's resistance of M8 and M9, a third lower than
sign-off's 0.401 ohm a square, and drew each partition's current over its pins
differently.

Cause
-----

We ran sign-off's drop analysis again by itself, with its resistances, its
source points and only the eight partitions drawing power. It gave the same
15.7 mV, so the top's own cells play no part. Scaling one layer's resistance
by a quarter at a time showed where the drop lies:

.. list-table::
   :header-rows: 1

   * - layer scaled to a quarter
     - VDD drop (mV)
   * - none
     - 15.7
   * - M6 (the partitions' supply pins)
     - 6.6
   * - M7
     - 14.0
   * - M8
     - 14.2
   * - M9
     - 15.1
   * - V6 to V8
     - 15.2

The current runs along the partitions' M6 straps to the next M7 strap of the
top, which crossed them every 10.8 um for each net. The partition's straps are
its own, so the top has to cross them more often.

Fix
---

.. list-table::
   :header-rows: 1

   * - top grid
     - VDD drop (mV)
     - VSS drop (mV)
   * - M7 pitch 10.8 um
     - 15.7
     - 15.1
   * - M7 pitch 7.2 um
     - 14.5
     -
   * - extra M7 straps over the partitions only, 10.8 um between them
     - 19.9
     - 10.6
   * - M7 pitch 5.4 um
     - 9.4
     - 9.5

Straps over the partitions alone left the rails beside the partitions without
vias (PDN-0257) and were worse on VDD. We took the pitch of 5.4 um everywhere,
a VDD and a VSS strap every 5.4 um. M7 carries 5% of the top's signal routing,
so the straps cost it little. The extra via stacks in the channels did not
hurt the spine: the placement met with +91.8 ps, routing closed without
violations, and the routed top met with +17.6 ps and +10.0 ps of hold
(``top-finish-2``).

Not checked
-----------

These figures come from sign-off's analysis run on the power grid alone; the
whole sign-off of ``top-finish-2`` is in ``signoff-top-1.rst``.
