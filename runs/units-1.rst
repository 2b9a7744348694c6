units-1: cell count by unit
===========================

The frozen RTL (cd90ca7) was synthesized once more with the project's synthesis script and every module kept as
its own boundary, to split the cell count by unit. The flow itself synthesizes flat, and this netlist was used
for nothing else.

.. list-table::
   :header-rows: 1

   * - Module
     - Copies
     - Cells, all copies
   * - ``eag_lane`` with its product, aligner, adder and normalizer
     - 8
     - 15,699
   * - ``eag_sram`` (port registers, BIST multiplexer, clock gates)
     - 8
     - 5,408
   * - ``eag_egress``
     - 1
     - 2,706
   * - ``eag_mbist``
     - 1
     - 1,539
   * - ``eag_bank`` (request multiplexer)
     - 4
     - 1,131
   * - ``eag_ingress``
     - 1
     - 831
   * - ``eag_issue``
     - 1
     - 810
   * - Top-level logic
     - 1
     - 552
   * - ``eag_apb``, ``eag_link_core``, ``eag_control``, ``eag_drain``, synchronizers, resets, clock gate
     - 1 each
     - 836
   * - Total
     -
     - 29,512

The flat synthesis of the same RTL gives 26,254 cells, 11% fewer, because logic is shared across the module
boundaries there. A lane comes to about 1,960 cells, against 3,000 in the first estimate.
