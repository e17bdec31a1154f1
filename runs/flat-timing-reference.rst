Flat timing: the reference register of the port budgets
=======================================================

The flat timing check (``checks/flat_timing.py``) reads the top's and the
partition's routed netlists with sign-off's parasitics, one session a mode and
corner, and times the whole chip. On ``top-finish-8`` it failed hold at FF by
9.4 ps in the functional mode and 6.0 ps in shift, on sample inputs into the
input strips 6 and 7, where the top's sign-off passed at +9.3 ps. The worst
path::

  rx_data[255] -> gen_input[7].u_input.sample[31]
    clock network delay (propagated), reference   320.0
    data arrival time                              391.5
    clock network delay (propagated), capture     385.0
    slack                                           -9.4

Sign-off reads the same path with the reference arriving at 339.4 ps and
passes it by 10.0 ps. The hold buffers, wires and capture clock are the same in
both. Only the register that the port delays count from differs.

Cause
-----

The top's constraints count every port budget from the register nearest the
mean clock arrival of the clock's registers. Sign-off and the layout flow read
the partitions through their timing views, so the mean is that of the top's
own 3,638 registers, which the top's Liberty views also carry. Read flat, the
same procedure takes in the 44,312 registers of the eight partitions, which
pulled the mean earlier at FF, and picked
``gen_column[2].u_column.release_stage[1]`` at 320.0 ps instead of
``gen_column[2].u_column.count[68]`` at 339.4 ps. The port budgets are the
macro's, as integration sees it, so the flat check was timing the sample
inputs against a different interface from the one the macro is signed off
and delivered with.

Fix
---

The flat check now takes, for each mode and corner, the reference register of
each clock from the effective constraints of the top's own sign-off run, and
hands it to the top's constraints, which use it in place of their own pick
when it is given. Sign-off and the layout flow do not give it, so nothing
changes for them. The check stops if the sign-off folder has no effective
constraints for a mode and corner, or if they name more or fewer than one
reference register for a clock, or if the register is not in the flat netlist.

.. list-table:: Flat timing on ``top-finish-8`` with ``finish-8`` (ps)
   :header-rows: 1

   * - mode and corner
     - before: setup, hold
     - after: setup, hold
   * - functional, SS
     - +47.1, +0.6
     - +33.9, +28.6
   * - functional, FF
     - +217.2, -9.4
     - +198.7, +9.3
   * - shift, SS
     - +4564.2, +6.3
     - +9165.2, +28.6
   * - shift, FF
     - +4745.7, -6.0
     - +4723.7, +9.3

The functional setup slack at SS falls from +47.1 to +33.9 ps, since the
reference now arrives later with the top's registers. Sign-off reads +37.1 ps
on the top alone. Hold at FF equals sign-off's +9.3 ps. The four sessions took
20 minutes on 4 of the 15 cores. The shift mode's setup figures are those of a
10 ns period and only show that nothing is near it.
