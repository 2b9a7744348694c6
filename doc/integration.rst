Damselfish-EAG integration notes
================================

Damselfish-EAG is the edge-to-node scatter aggregator of one spatial-domain tile, and the accelerator carries 32
of them. It is a flat ASAP7 block of 208.575 x 139.050 um, and release 1.7 is the same function in a block of
208.575 x 110.970 um. Beats come in on the west edge from the tensor-product
unit and accumulated rows leave on the east edge for the node-update unit, while APB, test and the clocks enter on
the south edge. These notes are for the chip team that places the block. What is seen at the ports and registers
is specified in the interface document, and the implementation plan explains how the block is built.

Views
-----

These databases are handed over. Release 1.0 (commit c0b31f2, tag ``v1.0``) is the signed-off tape-out database.
Release 1.1 (commit de1205f, tag ``v1.1``) is a functional ECO on that database, which adds the STALL_CYCLES
register and sets REVISION in CONFIG to 1 (see Registers in release 1.1 below); its ports, pins, outline and
every start cell's place are those of release 1.0. Release 1.2 adds the 1.0 GHz grade of release 1.1, laid out
anew in the same outline with the same pins (see The 1.0 GHz grade below). Release 1.3 lays release 1.1's
function out again at 900 MHz for lower power and takes release 1.1's place in the tile slot (see Release 1.3,
the power-recovered layout, below). Release 1.4 adds spare cells and a REVISION of 2 that is set in metal, as a
functional ECO on the release 1.3 database, and is the 900 MHz database of record (see Release 1.4, spare cells
and the revision in metal, below). Release 1.6 changes release 1.4's function in metal alone and takes its
place as the 900 MHz database of record (see Release 1.6, a change of function in metal, below). Release 1.7
lays release 1.6's function out anew in a lower die with the same ports in the same order, for tile slots of its
own outline (see Release 1.7, the smaller outline, below). Release 1.8 lays every part out anew with the repair of
the rate at the bank slot, and its four layouts take the place of releases 1.2, 1.5, 1.6 and 1.7 in their tile
slots (see Release 1.8 below). A clone carries no tags, so a release is built from its commit.

``make handoff`` writes the views of release 1.0 into ``build/handoff``, ``make handoff-eco1`` those of release
1.1 into ``build/handoff-eco1``, ``make handoff-1g`` those of the grade into ``build/handoff-1g`` and ``make
handoff-lp`` those of release 1.3 into ``build/handoff-lp`` and ``make handoff-eco2`` those of release 1.4 into
``build/handoff-eco2``, ``make handoff-eco3`` those of release 1.6 into ``build/handoff-eco3`` and ``make
handoff-area`` those of release 1.7 into ``build/handoff-area``, with the same files and names. At this commit
``make signoff`` writes release 1.8's: ``build/handoff-full``, ``build/handoff-area``, ``build/handoff-w256`` and
``build/handoff-1g``, each with its run record as the hot-spot record; the earlier releases' views are written at
their own commits. Nothing there is committed, since every view is
rebuilt from the sources. The layout views are written from the final database.
The parasitics and the IR reports are copied from the sign-off run, so that a view holds what sign-off judged.
The target stops before it writes anything when that run is missing, when it judged another DEF or GDS than the
final one, or when the hot-spot record (run hotspot-1 for releases 1.0 and 1.1, run grade-ir-1 for the grade,
run lp-ir-1 for releases 1.3 and 1.4) is not in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff``
     - Notes
   * - Layout
     - ``eag.gds``
     - Cells and macros merged, fill included
   * - Abstract
     - ``eag.lef``
     - Signal pins on M4 to M7, supplies on M9, every layer blocked over the whole die
   * - Timing
     - ``eag_SS.lib``, ``eag_FF.lib``
     - Functional mode, one session a corner, with sign-off's parasitics and without the boundary driver
   * - Netlist
     - ``eag.v``
     - Final netlist with the scan chains, without the fill and tap cells, which hold no logic
   * - Parasitics
     - ``eag_SS.spef``, ``eag_FF.spef``
     - The extraction that sign-off timed, equal at both corners because one set of RC rules serves both
   * - Constraints
     - ``eag_func.sdc``, ``eag_shift.sdc``, ``eag_bist.sdc``
     - One flat file a mode that reads on its own, in ps and fF
   * - IR drop
     - ``ir/VDD.voltage.csv``, ``ir/VDD.current.csv``, ``ir/VDD.log`` and the same for VSS
     - Sign-off's static analysis on the power-virus activity
   * - Worst IR instances
     - ``ir/worst.txt``
     - The ten worst instances of each rail, fill and tap cells left out
   * - Hot-spot record
     - ``hotspot-1.rst`` (``grade-ir-1.rst`` for the grade, ``lp-ir-1.rst`` for releases 1.3 and 1.4)
     - Copy of the committed record
   * - SDC check
     - ``sdc_check.txt``
     - Each SDC read alone in OpenSTA with ``eag.v`` and the SPEF of each corner
   * - Manifest
     - ``MANIFEST.txt``
     - Every file, what it is and which run made it, with the commit and the sign-off verdict

The SDC check is part of ``make handoff``. It reads each mode's SDC alone with the kit's Liberty of one corner,
the hand-off netlist and that corner's SPEF, and fails on any message from reading the SDC (an object that
matches nothing, an unknown command, a ``source`` of another file), on a loaded net without parasitics, on an
unconstrained endpoint and on a crash. It prints the worst setup and hold slack of each mode and corner.

In OpenSTA the kit's clock gate cells pass no rising edge while their test enable is held at 1. The shift SDC
therefore holds ``scan_en`` at 1 on the scan flops' SE pins and not on the port, and leaves the clock gates' SE
pins free, so that the gates pass the clock and every register behind them is timed. No other pin takes another
value than with the case analysis on the port. In shift mode ``rst_n``, ``presetn`` and ``bist_enable`` are
tester pins with an input delay, so the synchronizer first stages that they reach through the test-mode reset
bypass are timed, and the check fails on any endpoint that only a ``set_max_delay`` bounds.

Registers in release 1.1
------------------------

The interface document specifies both registers. STALL_CYCLES (0x018, read-only) counts the ``clk`` cycles in
which ``ingress_valid`` was high and ``ingress_ready`` low, one cycle late, since the last core reset or
CLEAR_FLAGS, and holds at 0xFFFFFF. It reaches the APB side in the continuous status copy beside PASS_COUNT and
reads 0 while CORE_RESET is set. CONFIG[15:12] is REVISION, 0 in release 1.0 and 1 in release 1.1, so software
tells the two blocks apart by that field; a read at 0x018 completes with ``pslverr`` high on release 1.0. For a
source that offers a beat in every cycle, the stall share is STALL_CYCLES / (STALL_CYCLES + beats sent).

The one new load in the ingress window is the stall sample register beside the ``ingress_valid`` pin, which also
reads the ready register's output. Nothing at the ports changed, and the port budgets of release 1.0 hold; the
figures below give the slack of both releases.

The 1.0 GHz grade
-----------------

The grade is release 1.1's RTL and function for tiles that run ``clk`` at 1.000 ns. Its ports, pins and pin
order, outline and macro row equal release 1.1's, so it drops into the same slot. The registers do not tell
the grades apart, and REVISION reads 1 in both. The grade is a property of the layout and its sign-off, so
the chip's netlist must name which database stands in each tile.

The port budgets keep their share of the period (see Port timing by mode): 650 ps for the ingress inputs and
``ingress_ready``, 450 ps for the egress outputs, ``egress_ready`` and the BIST status, 40% of the period for
the scan ports and 4 ns for APB. The uncertainties stay 33 ps for setup and 8 ps for hold, and ``pclk`` and
the shift clocks stay at 10 ns. The 65% ingress share keeps the block's side of the path from the
tensor-product unit in proportion, so the grade may be placed only where the path outside the block, across
the die to that unit, also closes at 1.0 GHz. The same holds for the egress path to the node-update unit.

The grade's Liberty views at SS and FF are timed at 1.000 ns from its functional SDC, one session a corner,
and its SDC files are written per mode at the new period (``constraints/grade``; shift mode is shared).

Release 1.3, the power-recovered layout
---------------------------------------

Release 1.3 is release 1.1's RTL and function, laid out again at 900 MHz for lower power. Its ports, pins, pin
order, outline and macro row equal release 1.1's (sign-off's ``frozen`` passes against the release 1.1 layout),
and its constraints, port budgets, clocks, resets and modes are release 1.1's, so it drops into release 1.1's
slot with no change on the chip's side. REVISION reads 1, as in release 1.1 and the grade, so the chip's netlist
must name which database stands in each tile. Its views have the same files and names as the others', in
``build/handoff-lp``, timed at 1.111 ns from release 1.1's constraints.

What differs for the chip: on the power virus the block draws 18.08 mW of logic power at TT against 19.47 mW,
35.3 mW with the SRAM estimate, and its cells leak 0.287 mW at SS against 0.397 mW; the mean ``clk`` arrival
at its registers is 195.9 ps at SS (197.4 ps in release 1.1), the ready path keeps +56.4 ps and the ingress
inputs +46.3 ps of setup and +13.1 ps of hold (run lp-1). The scan chains keep their ports; their lengths and
order differ (516 to 537 flops on ``clk``, 112 on ``pclk``), and the netlist in the views gives the order.

Release 1.4, spare cells and the revision in metal
--------------------------------------------------

Release 1.4 is release 1.3's database with 149 cells added in free sites and nothing else moved: 13 clusters of
spare cells, four REVISION tie pairs and 11 gates that read the ties on a CONFIG read. Its ports, pins, pin
order, outline, placement and clock tree are release 1.3's (sign-off's ``frozen`` passes against the release
1.3 layout), and so are its constraints and port budgets, so it drops into the same slot. REVISION reads 2, so
software and production test can tell it from releases 1.1 to 1.3, which read 1. Its views are in
``build/handoff-eco2``. The timing, power and IR figures at the ports are release 1.3's within 0.2 ps and
0.001 mW (run eco2-1), and the IR hot spots are those of run lp-ir-1.

Each REVISION bit is a net on one cell of a TIEHI and TIELO pair, which abut in the row of the AO32 gate that
takes the bit beside the APB read register. The used cell lies outermost, so the bit net runs on one M2 track
from its V1 over the unused cell's output to the gate. A bit is changed by moving the net's V1 from one cell's
output to the other's and cutting or extending that M2 stub. V2 and every layer above it stay, and no cell is
placed or moved, so a new value needs new V1 and M2 masks alone. The rehearsal database of run metal-1 made
exactly this change on bit 0 and passed sign-off with V2 to V9 and M3 to M9 frozen. Places are the cells' lower
left corners in um.

.. list-table::
   :header-rows: 1

   * - Bit (CONFIG)
     - TIEHI, place
     - TIELO, place
     - Row, orientation
     - Gate
     - Release 1.4
   * - 0 (12)
     - ``eco2_revision_0_high``, 102.222, 6.210
     - ``eco2_revision_0_low``, 102.060, 6.210
     - ROW_19, FS
     - ``eco2_15``
     - 0, on the TIELO
   * - 1 (13)
     - ``eco2_revision_1_high``, 102.276, 5.130
     - ``eco2_revision_1_low``, 102.438, 5.130
     - ROW_15, FS
     - ``eco2_16``
     - 1, on the TIEHI
   * - 2 (14)
     - ``eco2_revision_2_high``, 101.790, 6.480
     - ``eco2_revision_2_low``, 101.628, 6.480
     - ROW_20, N
     - ``eco2_17``
     - 0, on the TIELO
   * - 3 (15)
     - ``eco2_revision_3_high``, 101.790, 5.670
     - ``eco2_revision_3_low``, 101.628, 5.670
     - ROW_17, FS
     - ``eco2_18``
     - 0, on the TIELO

Every spare cluster holds two scan flops (``SDFHx1``), a NAND2, a NOR2, two inverters, an AO22 and two BUFx2,
with a TIELO of its own that ties every input, the flops' clock, scan enable and scan input included. The
outputs are open and the flops are on no chain. The cells are named ``spare_N_KIND`` (``flop_0``, ``flop_1``,
``nand``, ``nor``, ``inv_0``, ``inv_1``, ``ao22``, ``buffer_0``, ``buffer_1``, ``tie_low``). A metal fix takes a
cell's input off the tie net and onto its new driver. The clusters lie in a 40 um grid over the core outside
the macros.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Tie cell (um)
     - Cells within (um)
   * - 0
     - 20.196, 20.790
     - 19.980, 20.250 to 22.518, 21.330
   * - 1
     - 26.406, 60.210
     - 26.082, 60.210 to 28.188, 61.290
   * - 2
     - 26.568, 100.710
     - 26.082, 99.900 to 27.918, 101.250
   * - 3
     - 61.128, 20.520
     - 59.940, 19.980 to 61.560, 21.330
   * - 4
     - 60.264, 51.570
     - 56.376, 51.030 to 61.560, 52.650
   * - 5
     - 100.440, 20.520
     - 99.090, 20.250 to 101.250, 21.330
   * - 6
     - 100.440, 51.300
     - 100.170, 51.300 to 102.600, 52.110
   * - 7
     - 140.292, 21.060
     - 140.022, 19.710 to 142.398, 21.600
   * - 8
     - 133.488, 61.020
     - 133.056, 60.210 to 135.000, 61.290
   * - 9
     - 133.488, 100.980
     - 131.976, 98.010 to 133.974, 101.790
   * - 10
     - 180.414, 20.520
     - 179.928, 20.250 to 181.926, 21.330
   * - 11
     - 180.144, 60.480
     - 178.308, 60.210 to 181.926, 61.290
   * - 12
     - 180.900, 100.170
     - 179.874, 100.170 to 181.926, 101.520

Release 1.5, the four-macro derivative
--------------------------------------

Release 1.5 has release 1.4's function, ports, port timing, register map, outline, pins and pin order
(sign-off's ``frozen`` passes against the release 1.4 layout), so it drops into the same slot. Its node banks
are four ``fakeram7_256x256`` macros, one a bank, and the block reads REVISION as 8, which tells it from every
eight-macro part (0 to 7). It is built at eight lanes only. Its views are in ``build/handoff-w256``. The
specification's section "Four-macro derivative" gives what software sees.

The macros stand along the north edge with their lower edge at 54.0 um, each pair's pin edges facing across a
30 um channel. Places are the lower left corners in um.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
     - Pin edge
   * - ``g_bank[0].u_bank.u_macro``
     - 7.344, 54.000
     - MY
     - east, facing bank 1
   * - ``g_bank[1].u_bank.u_macro``
     - 70.594, 54.000
     - R0
     - west, facing bank 0
   * - ``g_bank[2].u_bank.u_macro``
     - 103.844, 54.000
     - MY
     - east, facing bank 3
   * - ``g_bank[3].u_bank.u_macro``
     - 167.094, 54.000
     - R0
     - west, facing bank 2

The channels run from x = 40.594 to 70.594 um and from 137.094 to 167.094 um, and the east zone from 200.344
um to the core's edge. A strip 4 um wide beside each pin edge holds no M4 strap and no spare cell. Banks 1 and 2
abut back to back at x = 103.844 um.

Each REVISION bit is a net on one cell of a TIEHI and TIELO pair, which abut a BUFx2 that takes the bit into the
read logic, in one row beside the APB read register. The used cell lies outermost, so the bit net runs on M2
from its V1 over the unused cell's output to the buffer's input, the pin at the buffer's edge. A later metal
revision moves the net's V1 to the other cell's output and cuts or extends that M2 stub, as in release 1.4.

.. list-table::
   :header-rows: 1

   * - Bit (CONFIG)
     - TIEHI, place
     - TIELO, place
     - Buffer, place
     - Row orientation
     - Release 1.5
   * - 0 (12)
     - ``w256_revision_0_high``, 102.330, 2.970
     - ``w256_revision_0_low``, 102.168, 2.970
     - ``w256_revision_0_buffer``, 102.492, 2.970
     - FS
     - 0, on the TIELO
   * - 1 (13)
     - ``w256_revision_1_high``, 104.058, 2.160
     - ``w256_revision_1_low``, 103.896, 2.160
     - ``w256_revision_1_buffer``, 104.220, 2.160
     - N
     - 0, on the TIELO
   * - 2 (14)
     - ``w256_revision_2_high``, 101.520, 2.430
     - ``w256_revision_2_low``, 101.358, 2.430
     - ``w256_revision_2_buffer``, 101.682, 2.430
     - FS
     - 0, on the TIELO
   * - 3 (15)
     - ``w256_revision_3_high``, 101.304, 3.510
     - ``w256_revision_3_low``, 101.466, 3.510
     - ``w256_revision_3_buffer``, 101.628, 3.510
     - FS
     - 1, on the TIEHI

The 12 spare clusters hold release 1.4's cells under the same names (``spare_N_KIND``), each input on the
cluster's own TIELO, the outputs open and the flops on no chain. They lie in a 40 um grid over the core outside
the macros and the pin-access strips, and are fixed in place.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Tie cell (um)
     - Cells within (um)
   * - 0
     - 20.466, 20.520
     - 19.980, 19.980 to 21.600, 21.330
   * - 1
     - 20.304, 51.570
     - 17.118, 51.030 to 21.870, 51.840
   * - 2
     - 60.480, 20.520
     - 59.886, 19.980 to 61.236, 21.330
   * - 3
     - 60.480, 60.480
     - 59.562, 58.320 to 62.532, 61.290
   * - 4
     - 60.480, 100.710
     - 58.266, 99.900 to 61.020, 100.980
   * - 5
     - 100.494, 20.790
     - 99.576, 19.980 to 102.600, 21.600
   * - 6
     - 100.494, 51.570
     - 99.576, 51.030 to 102.600, 51.840
   * - 7
     - 140.454, 20.250
     - 137.376, 19.710 to 142.614, 22.140
   * - 8
     - 141.480, 60.480
     - 141.102, 59.940 to 142.992, 62.640
   * - 9
     - 141.480, 100.440
     - 141.102, 99.630 to 143.100, 101.790
   * - 10
     - 180.468, 20.520
     - 179.874, 19.980 to 181.224, 21.330
   * - 11
     - 180.468, 51.570
     - 179.550, 51.030 to 181.602, 51.840


Release 1.6, a change of function in metal
------------------------------------------

Release 1.6 is release 1.4's database changed in metal alone. CLEAR_FLAGS also clears BIST_MASK while the memory
test controller is idle, and REVISION reads 4 (see Memory test and Commands in the interface document). Every
cell, fill and decap cell of release 1.4 stays in its place at its size, and so do the clock tree, the power grid,
the ports, pins, pin order and outline, so release 1.6 drops into release 1.4's slot with its constraints and
port budgets. Its views are in ``build/handoff-eco3``. Sign-off's ``frozen`` check passes against the release 1.4
final layout with V5 to V9 and M6 to M9 unchanged and with the netlist changed only on the cells that the mapping
names (run eco3-1).

The change uses six spare cells of clusters 6 and 8 and 301 um of wire on M2 to M5:

.. list-table::
   :header-rows: 1

   * - Cell
     - Makes
     - Inputs
   * - ``spare_6_nor``
     - ``eco3_clear_flags``, a CLEAR_FLAGS taken at this edge
     - QN of ``u_link.valid_reg`` and ``u_link.command_reg[1]``
   * - ``spare_8_nor``
     - ``eco3_state_low``, state bits 1 and 2 low
     - ``u_mbist.state[1]`` and ``[2]`` through their inverters
   * - ``spare_8_nand``
     - ``eco3_busy``, the controller not idle
     - ``eco3_state_low`` and the QN of ``u_mbist.state[0]``
   * - ``spare_8_inv_0``
     - ``eco3_idle``
     - ``eco3_busy``
   * - ``spare_6_ao22``
     - ``eco3_mask_clear``, the eight mask registers' clear
     - the old clear net ``_26534_`` on A1 and A2, ``eco3_clear_flags`` and ``eco3_idle``
   * - ``spare_8_ao22``
     - ``eco3_gate_enable``, the memory test's clock gate enable
     - the old enable net ``_10441_`` on A1 and A2, ``eco3_clear_flags`` and ``eco3_idle``

These spares remain for the next fix. Each input is on its cluster's tie net and each output is open.

.. list-table::
   :header-rows: 1

   * - Clusters
     - Cells left
   * - 0 to 5, 7, 9 to 12
     - All of release 1.4's: two scan flops, NAND2, NOR2, two inverters, AO22, two BUFx2
   * - 6
     - Two scan flops, NAND2, two inverters, two BUFx2
   * - 8
     - Two scan flops, one inverter (``spare_8_inv_1``), two BUFx2

REVISION at 4 has bit 1 on its TIELO and bit 2 on its TIEHI; bits 0 and 3 stay on their TIELO.

.. list-table::
   :header-rows: 1

   * - Bit (CONFIG)
     - Release 1.4
     - Release 1.6
     - Cell in use
     - Free M2 access over
   * - 0 (12)
     - 0
     - 0
     - ``eco2_revision_0_low``
     - ``eco2_revision_0_high``
   * - 1 (13)
     - 1
     - 0
     - ``eco2_revision_1_low``
     - ``eco2_revision_1_high``
   * - 2 (14)
     - 0
     - 1
     - ``eco2_revision_2_high``
     - ``eco2_revision_2_low``
   * - 3 (15)
     - 0
     - 0
     - ``eco2_revision_3_low``
     - ``eco2_revision_3_high``

The next metal fix is made the same way on the release 1.6 database. Its logic is mapped onto the spares left
above from the final netlist, and written as a mapping file like ``eco3/mapping.json``. The patched netlist is
proved against the changed RTL before routing. The metal stage (``flow/eco3_patch.tcl``, ``eco3_route.tcl`` and
``eco3_splice.tcl``) then routes the mapped nets alone, with every other net held and M5 as their top layer, and
its check fails on any other change. A REVISION bit is flipped by moving its net's V1 to the other cell of its
pair, as release 1.6 did for bits 1 and 2. Note that the mask registers' old clear path now passes
``spare_6_ao22`` and keeps about 116 ps of setup at SS instead of release 1.4's 217 ps (run eco3-1).

Release 1.7, the smaller outline
--------------------------------

Release 1.7 (commit 6d8318f, tag ``v1.7``) is release 1.6's function laid out anew at 900 MHz in a die of the
same width and a lower height. It reads REVISION 5, and its constraints, port budgets, clocks, resets and modes are release 1.6's. Its ports keep
release 1.6's edges and their order along each edge (sign-off's ``frozen`` checks ``ports`` and ``pin_order``
against the release 1.6 final layout), but the west and east pins stand at new heights, so release 1.7 fits only
tile slots of its own outline and release 1.6 stays the part for slots of the old one. Its views are in
``build/handoff-area``. The scan chains are stitched anew, so its scan patterns differ from release 1.6's, and the
tester and failure analysis must know which of the two dies they hold.

Its figures come from run area-1 on the layout of commit 4972390, which sign-off passed (SIGNOFF PASS, 30 passed).

The die is 208.575 um wide and its height is a legal height of the flush macros' row and M4 grids
(139.05 - 2.16k um), chosen by the outline trial. The eight macros keep release 1.4's x positions, orientations
and 15 um channels (see Outline, pins and keep-outs) and stand flush with the north edge of the core, so only
their y changes.

The outline trial (run area-trial-1) took 110.97 um, so the die is 208.575 x 110.97 um (23,146 um2) and the core
206.388 x 108.81 um from (1.08, 1.08). The macros' lower edge is at y 25.92 um, 28.08 um below release 1.6's, and
the band below them is 24.84 um high.

The south pins keep release 1.6's shapes and x positions. Each west and east pin keeps its layer, and its y is
release 1.6's scaled by the new core height over the old, about the core's south edge, and snapped to its layer's
tracks, in release 1.6's order along the edge. The exact positions are in ``eag.lef``.

On the west edge the M4 pins run from y 12.684 to 109.740 um and the M6 pins from 12.752 to 109.712 um; on the
east edge from 12.828 to 106.908 um (M4) and 12.368 to 106.960 um (M6). Every pin but one on the east edge stands
within one track of its scaled place; the south pins run from x 34.3 to 174.3 um as in release 1.6.

The bumps keep their 50 um pitch and the alternation of VDD and VSS. The grid's offset in y from the die's centre
was chosen with the trial's IR estimate, in multiples of the 10 um M8 strap pitch, which move the feed points and
not the grid. The chip must place the block on its bump grid with this offset, and sign-off's sources are the feed
points of that grid.

At 110.97 um the centred grid gave the lowest IR estimate of the offsets tried (-20 to +20 um), so the offset is
0: the bump rows stand at y 5.485, 55.485 and 105.485 um and the columns at x 4.2875 + 50k um, with VDD at the
die's centre (104.2875, 55.485) and the rails alternating along both axes, as in Supplies and bumps. The rows'
pads reach past the die's south and north edges, and only the part over the die feeds the M9 straps
(``signoff/bumps-area.toml``, written by ``scripts/power_sources.py`` from the final DEF: 7 VDD and 8 VSS bumps).

On the power virus the static drop is 1.84% on VDD, over the ingress port buffers at the west end of the band's
top edge, and 1.76% on VSS, in the band under lanes 1 and 2 (run area-1). The ten worst instances of each rail,
with and without the hot-spot means, are in run area-ir-1 and in the hand-off folder's hot-spot record.

The spare clusters follow release 1.1's rule, one in each 40 um square of the core with a quarter of its area
clear, and hold release 1.4's cells under the same names (``spare_N_KIND``). Each input is on the cluster's own
TIELO, the outputs are open and the flops are on no chain. The clusters lie outside the macros, their halos and
the 4 um pin-access strips beside the macros' pin edges, and are fixed in place.

The rule gives six clusters, where release 1.6's outline held 13. Five lie in the band and one in the west
channel; the channels' middles and the macro band hold none, since no 40 um square there has a quarter of its
area clear.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Tie cell
     - Box of its cells (um)
   * - 0
     - ``spare_0_tie_low``
     - x 15.7 to 21.7, y 20.52 to 22.68
   * - 1
     - ``spare_1_tie_low``
     - x 28.1 to 29.9, y 59.94 to 61.29
   * - 2
     - ``spare_2_tie_low``
     - x 58.9 to 62.3, y 19.71 to 21.87
   * - 3
     - ``spare_3_tie_low``
     - x 99.5 to 102.2, y 19.98 to 22.95
   * - 4
     - ``spare_4_tie_low``
     - x 139.6 to 143.3, y 20.25 to 23.22
   * - 5
     - ``spare_5_tie_low``
     - x 179.4 to 181.7, y 19.44 to 21.33

Each REVISION bit is a net on one cell of a TIEHI and TIELO pair, which abut a BUFx2 that takes the bit into the
read logic, as in release 1.5. The used cell lies outermost, so a later metal revision moves the net's V1 to the
other cell's output and cuts or extends the M2 stub, with no cell placed or moved. REVISION 5 has bits 0 and 2 on
their TIEHI and bits 1 and 3 on their TIELO.

.. list-table::
   :header-rows: 1

   * - Bit (CONFIG)
     - TIEHI
     - TIELO
     - Buffer
     - Release 1.7
   * - 0 (12)
     - ``area_revision_0_high``
     - ``area_revision_0_low``
     - ``area_revision_0_buffer``
     - 1, on the TIEHI
   * - 1 (13)
     - ``area_revision_1_high``
     - ``area_revision_1_low``
     - ``area_revision_1_buffer``
     - 0, on the TIELO
   * - 2 (14)
     - ``area_revision_2_high``
     - ``area_revision_2_low``
     - ``area_revision_2_buffer``
     - 1, on the TIEHI
   * - 3 (15)
     - ``area_revision_3_high``
     - ``area_revision_3_low``
     - ``area_revision_3_buffer``
     - 0, on the TIELO

The pairs stand in the band near the APB logic, each row flipped (FS): bit 0 at x 107.352 to 107.676, y 3.51 um;
bit 1 at x 105.300 to 105.624, y 2.97 um; bit 2 at x 108.432 to 108.756, y 3.51 um; and bit 3 at x 108.756 to
109.080, y 2.43 um (the lower left corners of the TIEHI, the TIELO and the buffer in each row).

The eight-macro parts have the REVISION values 0 to 7, and only 6 and 7 are left. 6 is kept for release 1.6's
next metal fix and 7 for release 1.7's, each a move of bit 1 from its TIELO to its TIEHI. Each part then has one
metal revision left, and a later fix to either needs a wider code space, which only a release with new base layers
can add.

For the chip, release 1.7 differs from release 1.6 at its ports and clock as below (runs eco3-1 and area-1). The
chains are stitched anew, 16 as before (15 on ``clk`` with 112 to 545 flops, one on ``pclk``), so the scan
patterns of the two dies differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - Ingress inputs, setup at SS / hold at FF
     - +45.8 / +13.1 ps
     - +46.9 / +10.2 ps
   * - ``ingress_ready``, setup at SS / hold at FF
     - +56.0 / +134.4 ps
     - +38.9 / +149.3 ps
   * - Mean ``clk`` arrival at SS, TT, FF
     - 196.3, 150.5, 127.0 ps
     - 191.8, 144.6, 120.1 ps
   * - Logic power on the power virus at TT; cells' leakage at SS
     - 18.082; 0.2876 mW
     - 17.930; 0.2566 mW

Release 1.8
-----------

Release 1.8 lays every part out anew on the RTL with the early read at the bank slot, so that ordered traffic is
taken at one beat per cycle whatever idle cycles came before (see Accumulation in the interface document). Each
part keeps the outline, ports, pins and pin order of the part it replaces, which sign-off's ``frozen`` checks
against a committed floorplan of that part, so it drops into the same tile slots. Constraints, port budgets,
clocks, resets and modes are unchanged.

.. list-table::
   :header-rows: 1

   * - Part
     - Replaces
     - REVISION
     - Spare clusters
     - Views
   * - ``eag-full``, 900 MHz, eight macros
     - release 1.6, in its outline
     - 6 (bits 1 and 2 on their TIEHI)
     - 11
     - ``build/handoff-full``
   * - ``eag-area``, 900 MHz, eight macros
     - release 1.7, in its outline
     - 7 (bits 0 to 2 on their TIEHI)
     - 6
     - ``build/handoff-area``
   * - ``eag-w256``, four macros
     - release 1.5
     - 9 (bits 0 and 3 on their TIEHI)
     - 12
     - ``build/handoff-w256``
   * - ``eag-1g``, 1.0 GHz
     - release 1.2
     - 1, set in the RTL
     - none
     - ``build/handoff-1g``

Every layout stitches its chains anew, so its scan patterns differ from the part it replaces. The tie pairs and
spare clusters follow the rules of releases 1.4 and 1.1, as in release 1.7 (see Release 1.7, the smaller outline,
above), and each REVISION bit can move to its other tie cell in metal alone. REVISION 6 and 7 were kept for the
next metal fix of releases 1.6 and 1.7, and these layouts are that fix, so the eight-macro parts have no code left
in 0 to 7 and their next fix needs a wider code space. The grade reads release 1.1's REVISION, so the chip's
netlist must name which grade layout a tile holds.

The power grid feeds the block from the chip's bumps at any phase (see Supplies and bumps), so the placement
rule that releases 1.0 to 1.7 need does not apply.

Outline, pins and keep-outs
---------------------------

The core is 206.388 x 136.890 um inside the die. The pins are placed on these edges by the floorplan script, and
their exact positions are in ``eag.lef``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
   * - Ingress
     - West
     - M4, M6
   * - Egress
     - East
     - M4, M6
   * - ``clk``, ``rst_n``
     - South, within 2 um of the middle (x 104.29 um)
     - M5, M7
   * - APB, ``pclk``, ``presetn``
     - South, 4 to 70 um west of the middle
     - M5, M7
   * - Test and BIST
     - South, 4 to 70 um east of the middle
     - M5, M7

Signals inside the block use M2 to M7, and M8 and M9 carry the power grid only. The abstract blocks every layer
from M1 to M9 over the whole die, so the chip routes no signal across the block.

The eight SRAM macros (16.72 x 84.0 um each) stand in one row flush with the north edge of the core, from y 54.0
to 138.0 um. The low macros (channels 0 to 3 of each bank) form the west group and the high macros the east
group. Within a group two pairs face each other across a 15 um channel of standard cells, with their pins on the
channel side.

.. list-table::
   :header-rows: 1

   * - Group
     - Macros, west to east
     - x (um)
   * - West
     - banks 0 to 3, low half
     - 7.344 to 104.224
   * - East
     - banks 0 to 3, high half
     - 104.224 to 201.104
   * - Channels
     - between banks 0 and 1, and 2 and 3, of each group
     - 24.064 to 39.064, 72.504 to 87.504, 120.944 to 135.944, 169.384 to 184.384

Standard-cell rows stop 0.5 um short of each macro side and 1.08 um below it. These keep-outs are internal to the
block, and the abstract covers them.

Ingress, from the tensor-product unit
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``ingress_valid``
     - in
     - 1
   * - ``ingress_ready``
     - out
     - 1
   * - ``ingress_message``, ``ingress_weight``
     - in
     - 128 each
   * - ``ingress_node``
     - in
     - 8
   * - ``ingress_row``
     - in
     - 2
   * - ``ingress_last``
     - in
     - 1

A beat is taken at a rising edge of ``clk`` where ``ingress_valid`` and ``ingress_ready`` are both high.
``ingress_ready`` comes straight from a register and never depends on ``ingress_valid``. The data inputs are
captured by registers beside their pins. The tensor-product unit gets 722 ps of the 1,111 ps cycle outside the
block, for the data and for ``ingress_ready`` alike, but the two count from different points.

- The data inputs count from the mean clock arrival at the block's registers. The sending registers should be
  clocked at that arrival, which is later than the ``clk`` pin by the block's insertion delay.
- ``ingress_ready`` counts from the ``clk`` pin, so the block's insertion is spent inside its own window. The
  receiving registers take ``ingress_ready`` against the clock at the block's pin.

Egress, to the node-update unit
-------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``egress_valid``
     - out
     - 1
   * - ``egress_ready``
     - in
     - 1
   * - ``egress_data``
     - out
     - 256
   * - ``egress_node``
     - out
     - 8
   * - ``egress_row``
     - out
     - 2
   * - ``egress_last``
     - out
     - 1

An egress beat is taken at a rising edge of ``clk`` where ``egress_valid`` and ``egress_ready`` are both high.
Once ``egress_valid`` is high it stays high with the beat unchanged until the beat is taken, unless the core is
reset, and ``egress_ready`` may change in any cycle. A drain sends 1,024 beats, node 0 row 0 to node 255 row 3,
with ``egress_last`` on the last. The node-update unit gets 500 ps outside the block for the outputs and for
``egress_ready``, counted from the mean clock arrival at the block's registers.

Port timing by mode
-------------------

The SDCs give these delays outside the block. Each maximum delay is a budget outside the block, and every
minimum delay is 0, so an outside path must not change its data before the reference edge. Each input is driven
by a ``BUFx4_ASAP7_75t_R``, clocks included, and each output drives 5 fF (about 20 um of wire and a buffer).
Every port has its own buffer at the pin inside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - func and bist, 900 MHz
     - func and bist, 1.0 GHz grade
     - shift
     - Counted from
   * - Ingress inputs
     - 722 ps
     - 650 ps
     - 4 ns
     - Mean ``clk`` arrival
   * - ``ingress_ready``
     - 722 ps
     - 650 ps
     - 4 ns
     - The ``clk`` pin in func and bist, the mean ``clk`` arrival in shift
   * - Egress outputs, ``egress_ready``
     - 500 ps
     - 450 ps
     - 4 ns
     - Mean ``clk`` arrival
   * - APB inputs and outputs
     - 4 ns
     - 4 ns
     - 4 ns
     - Mean ``pclk`` arrival
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - 444 ps
     - 400 ps
     - 4 ns
     - Mean ``clk`` arrival
   * - ``scan_in[15]``, ``scan_out[15]``
     - 4 ns
     - 4 ns
     - 4 ns
     - Mean ``pclk`` arrival
   * - ``bist_done``, ``bist_fail``
     - 500 ps
     - 450 ps
     - 4 ns
     - Mean ``clk`` arrival
   * - ``rst_n``
     - 1.111 ns to every endpoint, no hold check
     - 1.000 ns to every endpoint, no hold check
     - 4 ns input delay, 10 ns to every endpoint, no hold check
     - The pin; in shift the mean ``clk`` arrival
   * - ``presetn``
     - 10 ns to every endpoint, no hold check
     - 10 ns to every endpoint, no hold check
     - 4 ns input delay, 10 ns to every endpoint, no hold check
     - The pin; in shift the mean ``pclk`` arrival
   * - ``bist_enable``
     - Held at 0 in func and 1 in bist
     - Held at 0 in func and 1 in bist
     - 4 ns input delay, 10 ns to every endpoint, no hold check
     - The pin; in shift the mean ``clk`` arrival
   * - ``test_mode``, ``scan_en``
     - Held at 0
     - Held at 0
     - Held at 1
     - Case analysis

In the SDCs the mean arrival is stood for by the register whose arrival lies nearest the mean at both corners,
named with ``-reference_pin``, and the scan budgets are 40% of their clock's period.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 1.111 ns (900 MHz), or 1.000 ns in the 1.0 GHz grade, in func and bist, 10 ns in shift, rising edges
       only
   * - ``pclk``
     - 10 ns in every mode, asynchronous to ``clk``
   * - Both clocks
     - At most 33 ps of setup and 8 ps of hold uncertainty, which the block's timing already holds
   * - ``rst_n``, ``presetn``
     - Asynchronous, active low, at least 40 ns low (four ``pclk`` periods), released through the block's own
       synchronizers, or directly in test mode with the clocks stopped
   * - ``bist_enable``
     - Asynchronous level, taken into the core through a two-flop synchronizer (two to three ``clk`` cycles)
   * - ``test_mode``
     - Static, set before the clocks start

Timing is signed off in every mode at SS (0.63 V, 100 C), TT and FF, with 5% early and late derates and 10% on
the SRAMs. The block's clock tree starts at the ``clk`` pin. The chip should clock its registers on the ingress
data and on the egress at the block's mean register arrival, which is given in the table of figures below, and
its registers that receive ``ingress_ready`` against the clock at the block's pin. Each reset alone, and what it clears, is specified in the interface document (section Resets).

Supplies and bumps
------------------

VDD and VSS are pins on M9 straps running the full height of the core. In release 1.8 they are 1.5 um wide, with
a strap of each rail every 5 um and the rails alternating every 2.5 um, centred on the die's centre column; M8
below them has the same pattern across the die. Releases 1.0 to 1.7 had 1.6 um straps, one of each rail every
10 um.

The IR analysis takes bumps on a 50 um grid, VDD and VSS alternating in both directions. Each bump feeds the M9
straps of its rail under a 16 um square pad, at least three straps wherever the pad stands, and these points are
the only supply sources that sign-off is given. A bump whose centre lies off the die feeds nothing.

The die is no multiple of the pitch, so blocks side by side see the chip's bump grid at different phases, and the
pattern repeats every 100 um in x and in y. Each release 1.8 layout was estimated at every phase of one repeat
(0.1 um steps in x, 2.5 um in y) and signed off with the grid at the phase of a rail's worst estimate. The other
rail's worst phase was judged by sign-off's IR check alone, which read 1.45 / 1.63% for ``eag-full``, 2.02 /
1.69% for ``eag-area``, 2.11 / 1.78% for ``eag-w256`` and 1.92 / 2.28% for ``eag-1g``. So the block may stand at
any phase of the chip's bump grid. The offsets below are of the grid's VDD bump nearest the die's centre, from
that centre.

.. list-table::
   :header-rows: 1

   * - Part
     - Signed-off phase (x, y) in um
     - Sign-off's drop there, VDD / VSS
     - Worst estimate over every phase, VDD / VSS
   * - ``eag-full``
     - (45, 30)
     - 1.73 / 1.47%
     - 1.76 / 1.71%
   * - ``eag-area``
     - (-5, 42.5)
     - 1.61 / 2.12%
     - 2.21 / 2.28%
   * - ``eag-w256``
     - (45, 20)
     - 1.80 / 2.11%
     - 2.18 / 2.20%
   * - ``eag-1g``
     - (45, 30)
     - 2.30 / 1.90%
     - 2.35 / 2.34%

The limit is 3% static drop on each rail at 1.25 times the power-virus power, which is 2.4% at the workload's own
power. The block's figure is measured with ideal supplies at those points, so the chip's own drop up to the
bumps adds to it, and the limit is shared between the levels.

Releases 1.0 to 1.7 were signed off with the grid centred on the die only, and their drop holds only there. Over
one repeat, the router's estimate on release 1.0's layout reads up to 3.42 / 3.51% and on release 1.7's up to
4.16 / 4.01% (run ir-phases-1). A chip that keeps one of those releases must place each block's centre on a VDD
bump, or one pitch off in both axes at once, which puts blocks side by side 300 um apart in x and 200 um apart in
y.

Test
----

Full scan has 16 chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and ``scan_en`` high selects shift
and also enables every clock gate. ``test_mode`` high bypasses the reset synchronizers, whose stages are not in
any chain. Chains 0 to 14 shift on ``clk`` and chain 15 on ``pclk``. The chains are stitched again in every
placement, so their lengths can change with the layout, and ``make scan-shift`` prints them for any netlist. With
``scan_en`` high the macro clock gates are open, so the SRAMs see random accesses while shifting and their
contents are lost.

The memory test is started by ``bist_enable`` (see the interface document, section Memory test) and runs at the
core clock.

Figures of the current layout
-----------------------------

Release 1.8's figures stand in the README's targets of release 1.8 and in runs full-repair-1, area-repair-2,
w256-repair-1 and grade-repair-1, and its drop at the bump grid's phases in Supplies and bumps above. Of the
earlier releases, every figure in these notes that moves with the layout stands in this table. Release 1.0's come
from run signoff-5, release 1.1's from run eco1-1 and the grade's from run grade-1, from their sign-off reports
unless the row says otherwise. The SDC check rows of releases 1.0 and 1.1 come from run release-1.2, which times
the shift-mode input delays of the resets and ``bist_enable``.
The table is refreshed from the report of each run that changes a layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, run signoff-5
     - Release 1.1, run eco1-1
     - 1.0 GHz grade, run grade-1
   * - Worst setup slack, SS, func and bist
     - +44.3 ps (lane 1, align to add); ``ingress_ready`` +48.5 ps
     - +38.4 ps (``ingress_ready``); lane 1 align to add +44.5 ps
     - +36.9 ps (ingress inputs); ``ingress_ready`` +40.1 ps
   * - Worst hold slack, FF
     - +8.7 ps
     - +8.8 ps
     - +11.0 ps
   * - Ingress inputs, worst setup at SS / hold at FF
     - +74.7 / +13.3 ps
     - +75.0 / +13.4 ps
     - +36.9 / +13.6 ps
   * - Mean ``clk`` arrival at the registers, SS / TT / FF
     - 195.0 / 149.5 / 126.4 ps
     - 197.4 / 151.1 / 127.6 ps
     - 191.5 / 146.8 / 124.1 ps
   * - Mean ``pclk`` arrival at the registers, SS / TT / FF
     - 57.5 / 43.8 / 37.0 ps
     - 62.5 / 47.7 / 40.3 ps
     - 55.9 / 43.2 / 36.9 ps
   * - Spread of the port registers about the mean, worst corner (limit 55.6 ps at 900 MHz)
     - 29.0 ps
     - 29.1 ps
     - 26.0 ps (limit 50 ps)
   * - Clock slew at register pins, TT (limit 60 ps)
     - 41.8 ps
     - 41.8 ps
     - 34.7 ps
   * - Static drop at the power-virus power, VDD / VSS (limit 2.4% of the 0.7 V analysis supply)
     - 1.60% (11.2 mV) / 1.52% (10.6 mV)
     - 1.60% (11.2 mV) / 1.52% (10.7 mV)
     - 1.79% (12.5 mV) / 1.70% (11.9 mV)
   * - Worst IR instance of each rail
     - ``clkbuf_0__09110_`` at (18.0, 52.6) um on VDD, ``clkbuf_0__09065_`` at (83.7, 86.9) um on VSS
     - the same instances
     - ``clkbuf_0__09134_`` at (11.2, 52.6) um on VDD, ``_42322_`` at (55.1, 36.7) um on VSS
   * - Power on the power-virus run, SRAMs included (estimate)
     - 36.6 mW, of which the SRAMs 17.3 mW
     - 36.7 mW, of which the SRAMs 17.2 mW
     - 40.6 mW, of which the SRAMs 18.8 mW
   * - Placed cells, of which hold buffers
     - 32,308, of which 2,811
     - 32,775, of which 2,823, with 130 spare cells in 13 clusters
     - 33,110, of which 2,334
   * - Scan chain lengths (scan shift run, all non-inverting)
     - chains 0 to 14: 526; chain 15: 88
     - chain 0: 527; chain 2: 574; the other ``clk`` chains 526; chain 15: 112
     - ``clk`` chains 529 or 530 (nine inverting); chain 15: 112
   * - SDC check of the hand-off, worst setup / hold per mode at SS and FF
     - func and bist +44.3 / +36.2 ps at SS and +162.5 / +8.7 ps at FF, shift +5,212.7 / +36.2 ps at SS and
       +5,574.5 / +8.7 ps at FF; no unconstrained endpoint (run release-1.2)
     - func and bist +38.4 / +36.0 ps at SS and +161.1 / +8.8 ps at FF, shift +5,037.4 / +36.0 ps at SS and
       +5,507.5 / +8.8 ps at FF; no unconstrained endpoint (run release-1.2)
     - func and bist +37.8 / +34.0 ps at SS and +140.5 / +11.0 ps at FF, shift +5,092.2 / +34.0 ps at SS and
       +5,511.4 / +11.0 ps at FF; no unconstrained endpoint and none bounded only by ``set_max_delay``

Known limits
------------

- Releases 1.0 to 1.7 hold ordered traffic at one beat in two once the source has run at half rate, until the
  source pauses or the pass ends. The sums are right. Release 1.8's layouts carry the repair.
- The SRAM macros have a typical timing view only, so their timing at the slow and fast corners rests on a 10%
  derate, and their power on the model in the plan. Figures that depend on either are estimates.
- Sign-off has one set of RC rules for ASAP7, so the fast corner's hold is timed with the same parasitics as
  the slow corner's, not with minimum RC.
- The timing views model the functional mode only. The router's model writer also leaves out path exceptions
  with ``-to`` or ``-through``, here the bounds on the clock crossings, so a view may be tighter than the block.
  The shift and BIST modes are timed flat from ``eag.v``, the SPEF and that mode's SDC.
- The shift SDC holds ``scan_en`` on the scan flops' SE pins rather than on the port (see Views), so a timer that
  needs the case analysis on the port itself will see the clock gates closed and the registers behind them
  untimed.
- Release 1.1 adds 13 clusters of spare cells (``spare_*``: two scan flops, NAND2, NOR2, two inverters, AO22
  and two buffers, inputs tied low by a tie cell of their own, outputs open), about one in every 40 x 40 um of
  the core outside the macros, for a later metal-only fix. Their flops are on no scan chain.
- The ingress inputs take 1,211 hold buffers in releases 1.0 and 1.1, 879 in the grade and 921 in release 1.3: their 0 ps minimum
  delay meets capture registers that are clocked after the tree's mean at FF (run dr16-2). A neighbour that
  launches ingress data later than its mean clock arrival gives the block more hold margin there than the SDC
  assumes.
- The grade and release 1.3 have no spare cells. The grade's stall sample reads a copy of the ingress ready
  register (``u_ingress.ready_copy_reg``), which is on a scan chain like any flop.
- Three mutants survive, and each was shown to change nothing at the ports (run mutants-1, surviving mutants). A
  fourth, in the APB status copy of release 1.1 and the grade, is caught only by a check outside sign-off's bench
  (run mutants-2).
