w256-ir-1: hot spots of release 1.5
==================================

Release 1.5 is built with release 1.3's hot-spot means: local M5 and M6 straps at the north ends of the
channels, M6 pairs in a band along the macros' south edge over the western lanes, and free sites beside the
clock buffers, clock gates and hold buffers after the tree. To see what they do on the derivative, its layout
was built once more with ``HOTSPOT_MEANS=0``, which leaves all three out (``make w256-variant
W256_VARIANT=before W256_VARIANT_SETTINGS=HOTSPOT_MEANS=0``, in ``build/w256-before``), and sign-off's
parasitics, slack, clocks, electrical, power and ir checks ran on it. The layout with the means is that of run
w256-1. Both ran at the flow of commit e4cb69d, on the power virus at their own power, with the plan's model of
the 256x256 macro (2.89 mW a macro beside its Liberty view, an estimate) and the bumps as the only sources. The
maps are drawn by ``scripts/ir_map.py`` from the sign-off voltage reports, 1 um to a pixel, green at no drop and
red at 2.4%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the means
     - With the means (run w256-1)
   * - Static drop, VDD / VSS
     - 2.13% (14.9 mV) / 2.00%
     - 1.86% (13.0 mV) / 1.82%
   * - Setup at SS, ``func`` and ``bist``
     - +42.4 ps (lane 2, dispatch to multiply)
     - +42.6 ps (``ingress_ready``)
   * - Hold at FF
     - +10.2 ps
     - +11.7 ps
   * - Mean ``clk`` insertion at SS
     - 181.7 ps
     - 193.3 ps
   * - Port-register skew, clock slew
     - 20.4 ps, 41.5 ps
     - 21.6 ps, 41.6 ps
   * - Logic power on the power virus at TT
     - 18.24 mW
     - 18.34 mW
   * - Hold buffers (macro, scan, port, register)
     - 635 (0, 64, 569, 2)
     - 877 (1, 62, 799, 15)

Without the means, VDD peaks in the west channel at (66.5, 88.3) um, where lane 7's history registers, a
leaf buffer and bank 1's data registers stand beside bank 1's pin edge, far from both rows of bumps; VSS
peaks at the north end of the same channel's west side, at (41.4, 122.6) um, under a port buffer, two leaf
buffers and the issue stage's registers. With the means the north end of the channel drops out of the VSS list,
and both rails' worst spots sit at the VDD spot's place, lower: VDD at 1.86% and VSS at 1.82%. The drop stays
within the 2.4% limit both ways; the channels' middles, which the M4 pin-access strips leave fed from the
channel's centre alone, hold the worst spots of the derivative.

Timing did not regress: setup is 0.2 ps better with the means and hold 1.5 ps better. The worst setup path
moves from a lane to ``ingress_ready``, whose register keeps its leaf in both layouts. The mean insertion is
11.6 ps later with the means, as the tree stage read it on estimated wires (215.4 against 204.5 ps; neither
reached the trim's 221.9 ps aim, so nothing was upsized), and it stays below release 1.4's 195.9 ps. The
port-register skew and clock slew change by about 1 ps. The means cost 0.10 mW of logic
power and 242 hold buffers, mostly in the port class.

Ten worst instances without the means (``scripts/ir_worst.py``)::

    VDD: the 10 worst instances
    | Instance | x (um) | y (um) | Drop (mV) | Drop (%) |
    | --- | --- | --- | --- | --- |
    | g_lane\[7\].u_lane.history_2\[16\]$_DFF_P_ | 66.5 | 88.3 | 14.9 | 2.13 |
    | clkbuf_leaf_0__09090_ | 66.7 | 88.3 | 14.9 | 2.13 |
    | rebuffer2312 | 66.0 | 88.3 | 14.9 | 2.13 |
    | _42099_ | 65.6 | 88.3 | 14.9 | 2.13 |
    | clkbuf_leaf_29_clk | 65.1 | 88.3 | 14.9 | 2.13 |
    | g_lane\[7\].u_lane.history_3\[21\]$_DFF_P_ | 65.0 | 88.3 | 14.9 | 2.13 |
    | g_bank\[1\].u_bank.data_reg\[13\]$_DFF_P_ | 67.9 | 88.3 | 14.8 | 2.11 |
    | g_bank\[1\].u_bank.data_reg\[25\]$_DFF_P_ | 67.9 | 88.3 | 14.8 | 2.11 |
    | _28555_ | 69.7 | 88.3 | 14.6 | 2.09 |
    | rebuffer4190 | 69.4 | 88.3 | 14.6 | 2.09 |
    VSS: the 10 worst instances
    | Instance | x (um) | y (um) | Drop (mV) | Drop (%) |
    | --- | --- | --- | --- | --- |
    | port_buffer3707 | 41.4 | 122.6 | 14.0 | 2.00 |
    | clkbuf_leaf_14__09065_ | 41.7 | 122.6 | 14.0 | 2.00 |
    | _28487_ | 41.8 | 122.6 | 13.9 | 1.99 |
    | clkbuf_leaf_12__09066_ | 41.7 | 123.7 | 13.9 | 1.99 |
    | clkbuf_2_2__f__09115_ | 42.8 | 124.2 | 13.9 | 1.99 |
    | u_issue.data_weight\[123\]$_DFF_P_ | 42.6 | 124.2 | 13.9 | 1.99 |
    | _28486_ | 42.3 | 122.6 | 13.9 | 1.99 |
    | _44340_ | 41.5 | 123.1 | 13.9 | 1.98 |
    | _44346_ | 41.5 | 123.1 | 13.9 | 1.98 |
    | rebuffer4314 | 41.9 | 123.1 | 13.9 | 1.98 |

Ten worst instances with the means (run w256-1)::

    VDD: the 10 worst instances
    | Instance | x (um) | y (um) | Drop (mV) | Drop (%) |
    | --- | --- | --- | --- | --- |
    | g_lane\[7\].u_lane.history_1\[13\]$_DFF_P_ | 65.4 | 89.4 | 13.0 | 1.86 |
    | g_lane\[7\].u_lane.history_3\[20\]$_DFF_P_ | 65.2 | 89.4 | 13.0 | 1.86 |
    | _42073_ | 66.1 | 89.4 | 13.0 | 1.86 |
    | clkbuf_leaf_5__09051_ | 66.4 | 93.2 | 13.0 | 1.86 |
    | clkbuf_leaf_42_clk | 64.2 | 89.4 | 13.0 | 1.85 |
    | _28563_ | 67.1 | 93.2 | 13.0 | 1.85 |
    | _33159_ | 67.0 | 93.2 | 13.0 | 1.85 |
    | g_lane\[7\].u_lane.history_2\[6\]$_DFF_P_ | 65.7 | 93.2 | 13.0 | 1.85 |
    | g_bank\[1\].u_bank.data_reg\[13\]$_DFF_P_ | 67.9 | 93.2 | 12.9 | 1.85 |
    | g_bank\[1\].u_bank.data_reg\[22\]$_DFF_P_ | 67.9 | 93.2 | 12.9 | 1.85 |
    VSS: the 10 worst instances
    | Instance | x (um) | y (um) | Drop (mV) | Drop (%) |
    | --- | --- | --- | --- | --- |
    | clkbuf_leaf_4__09051_ | 66.4 | 102.6 | 12.7 | 1.82 |
    | g_bank\[1\].u_bank.data_reg\[66\]$_DFF_P_ | 66.4 | 102.6 | 12.7 | 1.82 |
    | _29635_ | 69.7 | 112.3 | 12.7 | 1.81 |
    | _29643_ | 69.7 | 112.3 | 12.7 | 1.81 |
    | g_bank\[1\].u_bank.data_reg\[63\]$_DFF_P_ | 67.9 | 102.6 | 12.6 | 1.80 |
    | g_bank\[1\].u_bank.data_reg\[73\]$_DFF_P_ | 67.9 | 102.6 | 12.6 | 1.80 |
    | rebuffer1052 | 69.9 | 103.1 | 12.6 | 1.80 |
    | rebuffer5135 | 69.9 | 103.1 | 12.6 | 1.80 |
    | rebuffer2837 | 69.4 | 112.3 | 12.6 | 1.80 |
    | _33214_ | 65.5 | 102.6 | 12.6 | 1.80 |

.. image:: w256-ir-1_before_VDD.png

VDD without the means.

.. image:: w256-ir-1_after_VDD.png

VDD with the means.

.. image:: w256-ir-1_before_VSS.png

VSS without the means.

.. image:: w256-ir-1_after_VSS.png

VSS with the means.
