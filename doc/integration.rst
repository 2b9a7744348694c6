Damselfish-EAG integration notes
================================

These notes are for the chip team that places the block. The behaviour at the ports and registers is in the
interface document, and the plan explains how the block is built.

Views
-----

``make handoff`` writes the views into ``build/handoff``. Nothing below is committed, because every view is
rebuilt from the sources.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``eag.gds``
     - Cells and macros merged, fill included
   * - Abstract
     - ``eag.lef``
     - Pins on M4 to M7, supplies on M9
   * - Timing
     - ``eag_SS.lib``, ``eag_FF.lib``
     - One session a corner, from an SDC without the boundary driver
   * - Netlist
     - ``eag.v``
     - Final netlist with scan
   * - Parasitics
     - ``eag_SS.spef``, ``eag_FF.spef``
     - Extracted from the final layout
   * - Constraints
     - ``eag_func.sdc``, ``eag_shift.sdc``, ``eag_bist.sdc``
     - One per mode, as sign-off reads them

Outline and pins
----------------

The die is 208.575 x 139.050 um (3:2), with the core 206.388 x 136.890 um inside it. The eight SRAM macros
fill the north 84 um of the core. Ingress pins are on the west edge, egress pins on the east edge, and APB, test,
BIST, ``clk`` and ``rst_n`` on the south edge. Signal pins and wires use M2 to M7. M8 and M9 carry the power
grid only, and must not be routed over by the chip's signals.

Supplies
--------

VDD and VSS enter on M9 straps, 1.6 um wide, alternating VDD and VSS every 5 um in x and centred on the die.
The chip's bumps are assumed on a 50 um grid centred on the block, VDD and VSS alternating in both directions,
each over a 16 um pad that covers two straps of its own rail. The IR figures in the README rest on that pattern.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 1.111 ns, driven from a clock tree with at most 60 ps of slew at the pin
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
   * - ``rst_n``, ``presetn``
     - Asynchronous, active low, at least 40 ns low with both clocks running

The core port budgets count from the mean clock arrival at the block's registers, except ``ingress_ready``,
which counts from the ``clk`` pin. The chip's own tree must therefore deliver ``clk`` to the block pin with the
latency its budgets assume.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - Ingress inputs, ``ingress_ready``
     - 722 ps
   * - Egress outputs, ``egress_ready``
     - 500 ps
   * - APB
     - 4 ns
   * - ``scan_in``, ``scan_out``, ``scan_en`` in shift mode
     - 4 ns of the 10 ns shift period
   * - ``bist_done``, ``bist_fail``
     - 500 ps; both are levels that change at most once per test
   * - ``bist_enable``, ``test_mode``
     - Asynchronous; ``test_mode`` is static while clocks run

Test
----

Full scan has 16 chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``; ``scan_en`` high selects shift
and also enables every clock gate. ``test_mode`` high bypasses the reset synchronizers, whose stages are not in
any chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Polarity
   * - 0 to 14
     - ``clk``
     - 526
     - Non-inverting
   * - 15
     - ``pclk``
     - 88
     - Non-inverting

The table is from the scan shift run on the final layout of run signoff-4. The chains are stitched again in every
placement, so lengths and polarity can change with the layout; ``make scan-shift`` prints them for any netlist.
With ``scan_en`` high the macro clock gates are open, so the SRAMs see random accesses while shifting and their
contents are lost.

The memory test is started by ``bist_enable`` (see the interface document) and runs at the core clock.

Known limits
------------

- The SRAM macros have a typical timing view only, so their timing at the slow and fast corners rests on a 10%
  derate, and their power on the model in the plan. Figures that depend on either are estimates.
