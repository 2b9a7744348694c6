synth-1: first synthesis
========================

The first synthesis of the whole RTL (commit d3b3f22) at the slow corner, at the full 1,111 ps clock, with
LVT, RVT and SLVT cells allowed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 26,073 (26,065 standard cells and 8 SRAM macros)
   * - Registers
     - 7,978
   * - Area
     - 15,118 um2, of which 11,008 um2 macros by Liberty and about 4,110 um2 standard cells
   * - SLVT share
     - 3.0% of cells
   * - Worst slack, ideal clocks, wires by fanout
     - -58 ps (egress)

Size and ``LANES``
------------------

The plan estimated 44,000 to 48,000 cells at synthesis. The lanes came out at about 1,900 cells each instead of
3,000, and the bank ports, the drain and the memory test are smaller than estimated too. A synthesis of the same
RTL at ``LANES`` = 4 gave 19,827 cells. Eight lanes is therefore the legal value nearest 48,000, and the design
keeps it. Nothing was added to reach the estimate.

Outline
-------

The standard-cell area of about 4,150 um2 plus the macros' 11,236 um2 (by their LEF) at 54% gives a core of
28,492 um2. At 3:2 on the row and track grids the core is 206.388 x 136.890 um, inside a die of
208.575 x 139.050 um. The plan's 225 x 150 um rested on the larger estimate. The west and east zones beside the
macro row shrink from 15.6 um to about 6.3 um, which still leaves room for the capture and egress registers.

Findings
--------

The worst path ran from ``egress_ready`` (500 ps budget) through the egress buffer's shift select to all 1,335
entry registers and missed the window by 19 ps before any wire. The egress buffer was changed so that only a
clock gate and its pointers see ``egress_ready`` (commit b267fb8). The next synthesis met its own estimate of
the layout with 1 ps to spare.
