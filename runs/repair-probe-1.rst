repair-probe-1: release 1.0's flow on the RTL with the early read
=================================================================

To see what the early read at the bank slot costs before any part is laid out with it, we ran release 1.0's
flow on the repaired RTL (commit 4785bd8) in the work tree, at four router threads on four cores beside the
release 1.7 rebuild, instead of the flow's eight. The thread count changes the layout, so these figures are a
probe and not those of a part.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the repair (release 1.7 rebuild, eight threads)
     - With the repair (four threads)
   * - Cells at synthesis, registers
     - 26,262; 7,988
     - 26,411; 7,990
   * - Placement, worst setup
     - 
     - +48.1 ps (lane 5, operand select to align), no path of the early read among the worst
   * - Floorplan and scan checks, gates, equivalence of the placed netlist, early sign-off run
     - pass
     - pass (16 chains, 88 to 527 flops)
   * - Global route
     - no overflow
     - 1 gcell edge over, at the north edge (x 183.5 to 184.1 um), 119% in the tightest area

The synthesis adds 149 cells: the early read's request and address in each bank's multiplexer, the distance-7
compare and the operand register's multiplexer. The RTL adds one register, the early flag; synthesis gives
two more than before.

What was not run
----------------

The route stopped at the overflow, as the flow requires, so there is no routed timing, power or IR figure for
the repair. The overflowing edge lies at the north edge beside the north-east macro's pins; whether the added
early-read address causes it, or the four-thread placement, was not looked into. Each part's
layout with the repair is still to come.
