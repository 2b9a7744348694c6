w256-channel-1: the derivative's channel width
==============================================

The four 256x256 macros stand along the north edge in two pairs whose pin edges face across a channel, and each
channel carries two macros' 1,046 signal pins where release 1.3's carried 534. The plan put the channels at
about 30 um and left the width to a placement trial. ``make w256-trial W256_CHANNEL=W`` places the derivative at
one width in a folder of its own (``W256_DIR``) with the whole floorplan, grid and placement of the flow, routes
it globally as the route stage does and writes the router's figures, the wire length of the read and write
buses and a congestion map. No width went on to detailed routing before the choice.

The read bus is every net driven by a bank's read register, and the write bus every net into a bank's data
register, 1,024 nets each. The map (``scripts/congestion_map.py``) draws the global route's wires per gcell
against the layer's tracks, the fullest layer of each gcell, from ``write_global_route_segments``. It takes the
macros off M2 to M4 but does not take the supply straps off the tracks, so its shares run high where the grid
is dense. The router's own figure is the tightest area and the share of the die above what detailed routing can
fill (GRT-9011).

All four trials ran on the flow of commit 5b9dedf with the RTL of commit a9c4647. The 24 um trial ran without
the tie-pair and spare-cluster step: with it, the cluster of the square at x 161 to 201, y 81 to 121 found no
free sites within 10 um of its square, since the east zone holds the egress buffer, and the stage stopped.

.. list-table:: Channel trial, placed and routed globally at SS (estimated parasitics)
   :header-rows: 1

   * - Channel
     - East zone
     - Overflow
     - Tightest area
     - Die above 100%
     - Gcells above 100% (map)
     - Worst setup
     - Read bus
     - Write bus
   * - 24 um
     - 19.1 um
     - 0
     - 119%
     - 3.0%
     - 138
     - +29.1 ps
     - 31,653 um
     - 8,189 um
   * - 27 um
     - 13.1 um
     - 0
     - 122%
     - 4.5%
     - 279
     - -54.9 ps (egress)
     - 29,770 um
     - 9,126 um
   * - 30 um
     - 7.1 um
     - 0
     - 120%
     - 3.6%
     - 208
     - +22.5 ps
     - 29,780 um
     - 8,968 um
   * - 32 um
     - 3.1 um
     - 0
     - 119%
     - 2.3%
     - 132
     - -126.6 ps (egress)
     - 30,415 um
     - 10,624 um

Every width routes globally without overflow, and the router's figures move by a point or two with no trend in
the width, which is what placement noise gives. The map shows the same picture at each width: the busiest
gcells lie in the lane band under banks 1 and 2, where the buses rise from the lanes, and along the pin edge of
bank 2 at the mouth of the east channel (``runs/w256-channel-1_congestion_30.png``, with the 24 and 32 um maps
beside it). The channels themselves stay below their tracks. The buses change by under 7% across the widths,
and the write bus, which crosses the die from the lanes to all four banks, is shortest between 24 and 30 um.

At 27 and 32 um the worst path at global route runs from the drain or the egress counters into the egress
buffer (``u_egress.head``) along the east edge; at 32 um the east zone is 3.1 um wide and that logic is pressed
into the south band. We chose 30 um, the plan's width: it routes as well as the others, keeps its slack at both
placement and global route, leaves the east zone room for the egress buffer and a spare cluster, and keeps
the plan's grid and strap positions. ``W256_CHANNEL`` in ``w256/w256.mk`` holds it.
