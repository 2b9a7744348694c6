area-ir-1: hot spots of release 1.7
===================================

Release 1.7 is built with release 1.0's hot-spot means: local M5 and M6 straps at the north ends of the channels,
M6 pairs in the band along the western macros' lower edge, which in the 24.84 um band reach its whole depth, and
free sites beside the clock buffers, clock gates and hold buffers after the tree. To see what they do in the
smaller outline, the layout was built once more with ``HOTSPOT_MEANS=0``, which leaves all three out, in
``build/area-before``, with every other setting of the layout of run area-1 (flow of commit 4972390, RTL of
commit 7d22daf). Sign-off's parasitics, slack, clocks, electrical, power and ir checks ran on both layouts with
``signoff/eag-area.toml``: the bumps of the centred grid as the only sources and release 1.3's SRAM adjustment
(0.79 mW a macro). The maps are drawn by ``scripts/ir_map.py`` from the sign-off voltage reports, 1 um to a
pixel, green at no drop and red at 2.4% (``runs/area-ir-1_before_VDD.png`` and the three beside it).

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the means
     - With the means (run area-1)
   * - Static drop, VDD / VSS
     - 2.38% (16.7 mV) / 2.25%
     - 1.84% (12.9 mV) / 1.76%
   * - Setup at SS, ``func`` and ``bist``
     - +43.4 ps
     - +37.8 ps
   * - Hold at FF
     - +11.2 ps
     - +10.2 ps
   * - Mean ``clk`` insertion at SS
     - 185.3 ps
     - 191.8 ps
   * - Port-register skew, clock slew
     - 30.9 ps, 38.0 ps
     - 24.7 ps, 43.7 ps
   * - Logic power on the power virus at TT
     - 17.954 mW
     - 17.930 mW
   * - Hold buffers (macro, scan, port, register)
     - 1,178 (184, 89, 885, 20)
     - 1,169 (225, 88, 846, 10)
   * - SLVT share
     - 5.32%
     - 5.52%

Without the means the drop reaches 2.38% on VDD, 0.02 point under the limit, among the clock leaves, hold buffers
and repair buffers over the ingress logic at the west end of the band (x 11 to 13 um, y 19.7 to 22.4 um), and
2.25% on VSS at the band's top edge under bank 1 of the low group (x 49 to 55 um, y 24.8 um), where the upper
tree's buffers stand. With the means the VDD peak stays at the west end, over the ingress port buffers at the
band's top edge, at 1.84%, and the VSS peak moves down into the band under lanes 1 and 2 (x 43 to 66 um, y 4 to
8 um), at 1.76%:

.. list-table:: Ten worst instances with the means, VDD (left) and VSS (right)
   :header-rows: 1

   * - Instance
     - x, y (um)
     - Drop
     - Instance
     - x, y (um)
     - Drop
   * - ``hold7029``
     - 12.8, 24.6
     - 1.84%
     - ``clkbuf_0__09144_``
     - 43.8, 7.6
     - 1.76%
   * - ``port_buffer3849``
     - 12.8, 24.6
     - 1.84%
     - ``_38404_``
     - 43.6, 7.6
     - 1.74%
   * - ``port_buffer3873``
     - 12.4, 24.6
     - 1.84%
     - ``_38532_``
     - 44.7, 7.6
     - 1.73%
   * - ``hold5654``
     - 13.1, 24.6
     - 1.83%
     - ``clkbuf_0__09145_``
     - 65.6, 4.3
     - 1.72%
   * - ``port_buffer3980``
     - 13.2, 24.6
     - 1.83%
     - ``_38541_``
     - 43.3, 7.6
     - 1.71%
   * - ``port_buffer3947``
     - 12.4, 24.6
     - 1.83%
     - ``_36980_``
     - 45.1, 7.6
     - 1.71%
   * - ``_44065_``
     - 12.9, 24.0
     - 1.83%
     - ``_38863_``
     - 65.5, 4.3
     - 1.71%
   * - ``port_buffer3846``
     - 12.6, 24.0
     - 1.83%
     - ``_38862_``
     - 66.0, 4.3
     - 1.70%
   * - ``port_buffer3988``
     - 13.0, 24.0
     - 1.83%
     - ``_38907_``
     - 65.1, 4.3
     - 1.69%
   * - ``port_buffer3829``
     - 12.0, 24.6
     - 1.83%
     - ``g_lane[1].u_lane.align_large[13]``
     - 45.7, 7.6
     - 1.69%

The means take 0.54 and 0.49 point off the drop and 0.024 mW off the logic power. They do not keep the timing
of the layout without them: setup is 5.6 ps lower (+37.8 ps from ``egress_ready`` to the egress buffer's store
count, against +43.4 ps from ``ingress_valid`` without them, where the egress class keeps +45.6 ps) and hold
1.0 ps lower, both above their bounds. The padding moves cells after the tree, and the two layouts differ from
there on; the cause of the egress path's loss was not traced further. Both maps show the drop rising from the south bump row (y 5.5 um) to the band's top edge and into
the channels, with its peak at the west end of the band over the ingress logic, as release 1.6 had its worst
spots in the upper half of its band (run lp-ir-1). No further strap went in: the drop keeps 0.56 point of margin
under the limit.
