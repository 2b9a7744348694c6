hotspot-1: clearing the IR hot spots
====================================

Requirement 12 of the specification asks that IR hot spots be cleared with local straps and vias and by spreading
clock buffers, without a loss of timing, and that the ten worst instances be reported before and after. This run
starts from the closed layout of run dr16-2 and ends with the final layout of run signoff-5, on the same RTL
(cd90ca7). Both were judged by the sign-off command on the power-virus activity, with the bumps as the only
sources. The maps are drawn by ``scripts/ir_map.py`` from the sign-off voltage reports, 1 um to a pixel, with
green at no drop and red at 2.4%.

Hot spots of the closed layout
------------------------------

.. image:: hotspot-1_before_VDD.png

VDD of the closed layout. The macros are the dark columns along the north edge.

.. list-table::
   :header-rows: 1

   * - Spot
     - Worst drop
     - Cells under it
     - Grid
   * - Channel between the second and third low macros, x 80 to 86 um, y 84 to 92 um
     - VDD 1.66%
     - The root buffer behind lane 3's add gate, lane 3's align registers, the leaf behind its align gate and a
       leaf of the main tree, within 6 um
     - The channel's single M5 and M7 pairs, below the local straps of its north end
   * - West end of the macros' south edge, x 9 to 12 um, y 52 um
     - VDD 1.61%
     - The root buffer behind the ingress slot 1 gate, two hold buffers and a repair buffer in one row segment
     - A band over the western lanes about 20 um deep, midway between two rows of bumps, with the core's M6
       pairs 10.8 um apart
   * - Lane registers at x 54 to 60 um, y 34 to 42 um
     - VSS 1.58%
     - Leaf and root buffers behind lane 6's operand, multiply and dispatch gates, repair buffers
     - The same band, at its south end

Each spot is led by clock cells. In the power virus every gate is open, and the strong BUFx24 roots behind the
gates and the tree's upper buffers switch every cycle into the largest loads of the block.

Fix
---

- Clock buffer spacing. When the cells are legalized after the tree, the strongest clock buffers (BUFx24 and
  BUFx16f) keep 12 free sites on each side, the BUFx12f 6, the smaller clock buffers and the gates 3 or 4, and
  hold buffers one. This spreads the current of each spot over more rails and straps.
- Band straps. The grid adds two M6 pairs between each two of the core's over a band 24 um deep along the
  macros' south edge, from the west edge to the middle of the die, with a via at each crossing of an M5 or M7
  strap of the same net (10 straps, 119 vias). The row buses leave the band northward on M5 and M7, so M6 costs
  them no tracks.
- M6 pairs along the whole length of each channel were also tried, with wider spacing of the strongest clock
  buffers (20 sites). They overflowed four gcell edges at the channel mouths and were dropped, and the wider
  spacing overflowed one edge even without them. The channel spot is therefore cleared by spacing alone.

The new placement moved the timing of the lanes' align-to-add paths, the ingress slot leaves and the hold ends,
so three further changes keep every timing figure of the closed layout:

- Long BUFx8 leaves of the tree, over 20 um, take the BUFx16f (95 leaves). That took the clock slew from
  44.2 to 41.8 ps.
- The ECO repairs setup to a 40 ps margin on the extracted wires. Without it setup fell from +34.4 to +32.3 ps
  on lanes 1 and 5; with it the worst path, lane 1's align to add, has +44.3 ps and ``ingress_ready`` +48.5 ps.
- The ECO repairs hold to 13 ps. At 10 and 11 ps sign-off read +6.0 and +6.4 ps, below the closed layout's
  +7.1 ps; at 13 ps it reads +8.7 ps. This costs about 680 hold buffers, 418 of them at the macro data inputs,
  whose clock chains leave them 10 to 13 ps. A second buffer ahead of the data gates, with an 11 ps margin,
  needed no buffers there and read +7.9 ps, but raised the clock skew from 98.8 to 109.1 ps, and was not
  kept.

Ten worst instances
-------------------

Before, on the closed layout::

    VDD                                              VSS
    clkbuf_0__09065_           82.9  88.3  1.66%     clkbuf_leaf_0__09084_   55.4  34.0  1.58%
    g_lane[3].align_small[1]   81.8  88.3  1.62%     clkbuf_leaf_12_clk      55.5  34.0  1.58%
    _36572_                    81.4  88.3  1.61%     clkbuf_0__09108_        60.3  41.0  1.56%
    rebuffer3798               11.5  52.6  1.61%     clkbuf_0__09100_        56.2  36.7  1.56%
    clkbuf_0__09060_           10.7  52.6  1.61%     _34769_                 54.9  34.0  1.55%
    _43792_                    11.1  52.6  1.61%     _34773_                 54.9  34.0  1.55%
    hold6307                   11.9  52.6  1.60%     _40639_                 59.5  41.0  1.54%
    clkbuf_leaf_4__09073_      80.8  88.3  1.59%     g_lane[2].result_value  55.4  36.7  1.54%
    hold6291                   12.2  52.6  1.59%     rebuffer2476            56.2  34.0  1.54%
    _43663_                    10.5  52.6  1.59%     _34835_                 54.6  34.0  1.54%

After, on the final layout::

    VDD                                              VSS
    clkbuf_0__09110_           18.0  52.6  1.60%     clkbuf_0__09065_        83.7  86.9  1.52%
    _35050_                    83.8  87.2  1.60%     clkbuf_0__09107_        44.5  41.6  1.52%
    clkbuf_0__09065_           83.7  87.2  1.60%     _35083_                 83.4  86.9  1.50%
    g_lane[0].dispatch_message 17.7  52.6  1.59%     _35084_                 83.1  86.9  1.50%
    clkbuf_leaf_0__09073_      77.4  84.5  1.58%     g_lane[5].dispatch_gate 43.9  41.6  1.50%
    clkbuf_macro_leaf_feed3063 86.5  70.5  1.58%     clkbuf_0__09054_        51.1  38.9  1.49%
    _36648_                    82.8  87.2  1.57%     clkbuf_leaf_2_clk       79.2  84.8  1.49%
    g_lane[3].align_large[10]  77.0  84.5  1.57%     g_lane[3].align_small   78.7  84.8  1.49%
    _43419_                    16.4  52.6  1.57%     _38782_                 77.4  84.2  1.49%
    g_lane[0].dispatch_weight  16.4  52.6  1.57%     clkbuf_leaf_0__09073_   77.4  84.2  1.49%

Coordinates are in um, tap and fill cells are left out, and register names are shortened. The roots named
``clkbuf_0__NET_`` and the leaves ``clkbuf_leaf_N__NET_`` sit behind these gates: 09054 lane 2 result, 09060
ingress slot 1, 09065 lane 3 add, 09073 lane 3 align, 09084 lane 6 operand, 09100 lane 6 multiply, 09107 lane 5
dispatch, 09108 lane 6 dispatch, 09110 the issue data gate.

.. image:: hotspot-1_after_VDD.png

VDD of the final layout. The band over the western lanes is cooler, and the worst spot is now shared between
the channel and the issue gate's root at the west end of the band. The VSS maps of both layouts are
``hotspot-1_before_VSS.png`` and ``hotspot-1_after_VSS.png``.

Timing on both layouts
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed layout
     - Final layout
   * - Setup WNS at SS, func / shift / bist (TNS 0 in each)
     - +34.4 / +5383.8 / +34.4 ps
     - +44.3 / +5396.7 / +44.3 ps
   * - Hold WNS at FF, every mode (TNS 0)
     - +7.1 ps
     - +8.7 ps
   * - ``ingress_ready`` slack
     - +34.4 ps
     - +48.5 ps
   * - Port register skew (limit 55.6 ps)
     - 53.8 ps
     - 29.0 ps
   * - Clock skew, insertion (SS)
     - 98.8, 207.3 ps
     - 92.9, 195.0 ps
   * - Clock slew at TT (limit 60 ps)
     - 42.6 ps
     - 41.8 ps
   * - Overflow, DRC
     - 0, not run
     - 0, 0
   * - Static drop, VDD / VSS
     - 1.66% / 1.58%
     - 1.60% / 1.52%
   * - Hold buffers
     - 1,606
     - 2,811
   * - Power, power virus at TT
     - 36.1 mW
     - 36.6 mW

The closed layout's DRC was not run. Both drops are well inside the 2.4% limit, and the final worst spots are
still led by gate roots in the channel between the second and third low macros and at the west end of the band.
