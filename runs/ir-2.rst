ir-2: local straps at the north ends of the macro channels
==========================================================

The hot spot of ir-1 lay at the north end of the first macro channel (x 24 to 39 um, y 130 to 135 um). Those
ends lie beyond the last row of bumps and hold the issue and bank port registers with their clock leaves, yet
each channel was fed through a single M5 pair with one M5 to M6 via on each core M6 strap.

Fix
---

Over the top 36 um of each channel, the power-grid stage now adds M5 pairs at half the M3 pitch, where they still
cross the M4 straps of both nets, and M6 pairs midway between the core's, with the core's via at every crossing
of one net: 44 straps and 328 vias in all. M7 and the lower part of each channel keep their tracks for the row
buses. A first build that also added M7 pairs overflowed the global route by one gcell edge beside the fourth
channel's pins and gained under 1 mV, so M7 was left alone. An estimate on the old placement gave the first
channel's worst drop as 14.9/16.3 mV (VDD/VSS) before, 11.6/11.5 mV with M5 pairs and 10.8/10.5 mV with M5 and M6.

The clock buffers were not spread. After the straps the old spot lies about 1.6 mV below the die's new worst,
and moving leaf buffers would cost skew next to the ``ingress_ready`` window, which is the block's tightest path.

Because placement sees the grid, the whole placement and tree changed with the straps. The same layout was
built twice, in a separate build and then in the main one, and gave the same figures.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
   * - Drop, VDD
     - 2.06% (14.4 mV)
     - 1.63% (11.4 mV)
   * - Drop, VSS
     - 2.15% (15.1 mV)
     - 1.65% (11.5 mV)
   * - Old hot spot, VDD / VSS
     - 14.4 / 15.1 mV
     - 9.9 / 9.6 mV
   * - Setup slack at SS
     - +25.4 ps
     - +35.3 ps
   * - Hold slack at FF
     - +8.6 ps
     - +6.6 ps
   * - Port register skew (limit 55.6 ps)
     - 14.3 ps
     - 41.6 ps
   * - Clock skew, clock slew at TT
     - 115.7 ps, 36.6 ps
     - 109.2 ps, 34.5 ps
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0
   * - Placed cells, hold buffers
     - 33,038, 3,619
     - 33,178, 3,593
   * - SLVT share
     - 7.70%
     - 8.02%
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

Setup improved. The worst hold at FF moved by 2 ps, on an egress scan path at the east edge away from the straps,
which is placement noise; it still passes. In the new tree both registers that launch ``ingress_ready`` took
early taps, so the ready register runs 41.6 ps ahead of the mean clock arrival, inside the 5% window but with
less room than before, and the shift-mode output hold on that port fell to 11.7 ps.

The first sign-off run of the new layout failed ``electrical/port_buffers: rst_n``: a timing repair after the
tree had removed the only buffer on ``rst_n`` and tied the reset synchronizer to the port. Buffers and inverters
that are a port's only load are now held through the repairs like the dedicated port buffers, and the second run
passed. The weakness was there in the earlier layouts too; they passed because the repair happened to leave
that buffer alone.

Ten worst instances before (signoff-2, fill and tap cells left out)
-------------------------------------------------------------------

::

    VDD: the 10 worst instances
    | Instance | x (um) | y (um) | Drop (mV) | Drop (%) |
    | --- | --- | --- | --- | --- |
    | clkbuf_leaf_18__09110_ | 27.1 | 134.7 | 14.4 | 2.06 |
    | clkbuf_leaf_17__09110_ | 27.1 | 130.9 | 14.4 | 2.06 |
    | hold6167 | 27.3 | 134.7 | 14.4 | 2.05 |
    | u_issue.data_weight\[50\]$_DFF_P_ | 27.5 | 130.9 | 14.3 | 2.05 |
    | _27964_ | 38.3 | 133.7 | 14.3 | 2.05 |
    | _28236_ | 38.4 | 133.7 | 14.3 | 2.05 |
    | PHY_EDGE_ROW_490_2_Right_2188 | 38.5 | 133.7 | 14.3 | 2.05 |
    | PHY_EDGE_ROW_491_2_Right_2189 | 38.5 | 133.7 | 14.3 | 2.05 |
    | clkbuf_leaf_5__09060_ | 26.7 | 134.7 | 14.3 | 2.05 |
    | hold5091 | 38.1 | 133.7 | 14.3 | 2.05 |
    VSS: the 10 worst instances
    | Instance | x (um) | y (um) | Drop (mV) | Drop (%) |
    | --- | --- | --- | --- | --- |
    | rebuffer2054 | 27.5 | 135.0 | 15.1 | 2.15 |
    | hold6167 | 27.3 | 135.0 | 15.0 | 2.15 |
    | hold7111 | 27.1 | 135.0 | 15.0 | 2.14 |
    | clkbuf_leaf_5__09060_ | 26.7 | 135.0 | 14.9 | 2.13 |
    | hold7120 | 26.6 | 135.0 | 14.9 | 2.13 |
    | u_issue.data_message\[57\]$_DFF_P_ | 28.0 | 130.1 | 14.9 | 2.12 |
    | g_lane\[7\].u_lane.dispatch_message\[8\]$_DFF_P_ | 28.9 | 130.1 | 14.8 | 2.12 |
    | u_issue.data_message\[118\]$_DFF_P_ | 27.5 | 130.1 | 14.8 | 2.12 |
    | g_lane\[7\].u_lane.dispatch_message\[12\]$_DFF_P_ | 28.3 | 135.0 | 14.8 | 2.12 |
    | g_lane\[7\].u_lane.dispatch_message\[11\]$_DFF_P_ | 29.3 | 130.1 | 14.8 | 2.11 |

Ten worst instances after (signoff-3)
-------------------------------------

::

    VDD: the 10 worst instances
    | Instance | x (um) | y (um) | Drop (mV) | Drop (%) |
    | --- | --- | --- | --- | --- |
    | clkbuf_1_0__f_clk | 86.3 | 57.0 | 11.4 | 1.63 |
    | clkbuf_0__09060_ | 12.4 | 51.0 | 11.4 | 1.63 |
    | PHY_EDGE_ROW_206_4_Right_1274 | 86.9 | 57.0 | 11.4 | 1.63 |
    | PHY_EDGE_ROW_207_4_Right_1275 | 86.9 | 57.0 | 11.4 | 1.63 |
    | clkbuf_leaf_8__09060_ | 11.4 | 51.0 | 11.3 | 1.61 |
    | g_bank\[3\].u_bank.u_low.read_reg\[18\]$_DFF_P_ | 86.2 | 57.0 | 11.3 | 1.61 |
    | clkbuf_2_1__f__09061_ | 11.2 | 51.0 | 11.2 | 1.60 |
    | u_issue.data_weight\[38\]$_DFF_P_ | 13.0 | 51.0 | 11.2 | 1.60 |
    | rebuffer2688 | 13.3 | 51.0 | 11.1 | 1.59 |
    | hold9257 | 10.8 | 51.0 | 11.1 | 1.58 |
    VSS: the 10 worst instances
    | Instance | x (um) | y (um) | Drop (mV) | Drop (%) |
    | --- | --- | --- | --- | --- |
    | clkbuf_0__09078_ | 60.2 | 37.8 | 11.5 | 1.65 |
    | g_lane\[0\].u_lane.result_value\[4\]$_DFF_P_ | 60.6 | 37.8 | 11.5 | 1.64 |
    | clkbuf_leaf_4_clk | 61.8 | 37.8 | 11.5 | 1.64 |
    | g_lane\[0\].u_lane.add_infinite$_DFF_P_ | 61.9 | 37.8 | 11.5 | 1.64 |
    | _45550_ | 59.8 | 37.8 | 11.3 | 1.62 |
    | clkbuf_0__09052_ | 60.5 | 32.9 | 11.3 | 1.61 |
    | clkbuf_leaf_3_clk | 44.8 | 41.0 | 11.2 | 1.60 |
    | _34575_ | 60.3 | 32.9 | 11.2 | 1.60 |
    | _42027_ | 45.1 | 41.0 | 11.1 | 1.59 |
    | _37634_ | 59.5 | 37.8 | 11.1 | 1.59 |
