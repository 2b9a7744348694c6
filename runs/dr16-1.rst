dr16-1: placing each macro's port registers at its pins
=======================================================

An attempt on the open part of DR-16, made in a separate build from commit 6c061af and not adopted.

Cause
-----

In route-1 only 2 of the 8 macros had their clock gate on the same leaf as their port registers. The registers
were not pulled toward the lanes, as first thought. A bank's low and high macros take the same request and
address, so synthesis shares one cone between two macros 97 um apart, and placement left their enable and
address registers between the two (for bank 1, around x 122 to 133 um). The tree stage then moves each address
gate to the middle of its registers, away from the macro's own gate. The macros' control pins are at the north
end of the pin edge (y 132.4 to 137.6 um).

Fix tried
---------

An inclusive region per macro, in the macro's half of its channel: one beside the control pins for the enable
and address registers and their gates, and, in the second attempt, one along the data pins for the data
registers and their gate.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - Control regions
     - Control and data regions
   * - Macros sharing the leaf
     - 2 of 8
     - 7 of 8
     - 8 of 8
   * - Hold buffers after the tree
     - 2,546
     - 2,685
     - 1,937
   * - Setup / hold after the tree
     - +19.8 / +4.9 ps
     - +22.8 / +9.2 ps
     - +21.3 / +7.7 ps
   * - Setup / hold at global route
     - +7.1 / +0.8 ps
     - +14.7 / -11.8 ps
     - +18.3 / -2.0 ps
   * - Overflowing gcell edges
     - 0
     - 2
     - 8

Outcome
-------

Both attempts stopped at global routing. With the data region, the multiplexers that drive the data registers'
inputs stayed outside it and piled up just south of it, so about 256 wires per channel crossed one row at
y = 93 um, where all eight overflowing edges lie. The control-only attempt overflowed at a spot that was already
the tightest in route-1. The next step, not tried, is to take each data register's input driver into the data
region, or to lower the region's density. The signed-off layout keeps its shared leaves on 2 macros and about
3,619 hold buffers in the final layout.
