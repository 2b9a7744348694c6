grade-ir-1: hot spots of the 1.0 GHz grade
==========================================

The grade is built with the hot-spot means of the 900 MHz layout (run hotspot-1): local M5 and M6 straps at
the north ends of the channels, M6 straps in a band along the macros' south edge over the western lanes, and
free sites beside the clock buffers, clock gates and hold buffers after the tree. To see what they do at
1.0 GHz we built the grade once more with ``HOTSPOT_MEANS=0``, which leaves all three out, in
``build/grade-before``, and ran sign-off's ``parasitics``, ``slack``, ``electrical``, ``power``, ``ir`` and
``clocks`` on it with the grade's settings. The grade with the means is the layout of run grade-1. Both are on
the power virus at its own power, with the SRAM model at 1.0 GHz (0.85 mW a macro beside its Liberty view, from
the grade's power run) and the bumps as the only sources. The maps are drawn by ``scripts/ir_map.py`` from the
sign-off voltage reports, 1 um to a pixel, green at no drop and red at 2.4%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the means
     - With the means (run grade-1)
   * - Static drop, VDD / VSS
     - 2.00% / 1.98%
     - 1.79% / 1.70%
   * - Setup at SS, ``func`` and ``bist``
     - +24.8 ps (``ingress_ready``)
     - +36.9 ps (ingress inputs); ``ingress_ready`` +40.1 ps
   * - Hold at FF
     - +10.7 ps
     - +11.0 ps
   * - Port-register skew, clock slew
     - 26.0 ps, 33.2 ps
     - 26.0 ps, 34.7 ps
   * - Power at TT
     - 40.75 mW
     - 40.56 mW
   * - Hold buffers (macro, scan, port, register)
     - 2,154 (125, 1,218, 776, 35)
     - 2,334 (436, 1,005, 879, 14)

Without the means, both rails peak at the north end of the first low channel (x 25 to 33 um, y 113 to 122 um),
where the issue and bank port registers, the macro data registers and several leaf buffers draw from the
channel's single M5 pair; a second VSS spot lies over lane 4's registers under a gate root near (66, 41) um.
With the local straps the channel ends drop out of the worst ten, and the worst spots are those of the 900 MHz
layout: the root buffer behind ingress slot 0's gate with the hold buffers of the ingress inputs at the west
end of the macros' south edge, and lane 3's add registers with their leaves at the south end of the channel
between the second and third low macros.

Timing did not regress: setup is 12.1 ps better with the means and hold 0.3 ps better. The spacing costs 180
hold buffers, most of them at the macro data inputs, whose registers move a little further from their leaves;
the total stays under the 2,823 of release 1.1.

.. image:: grade-ir-1_before_VDD.png

VDD without the means.

.. image:: grade-ir-1_after_VDD.png

VDD with the means.

.. image:: grade-ir-1_before_VSS.png

VSS without the means.

.. image:: grade-ir-1_after_VSS.png

VSS with the means.

Ten worst instances
-------------------

Without the means (instance, x and y in um, drop)::

    VDD
    clkbuf_2_2__f__09183_                                      31.5  117.5  2.00%
    clkbuf_leaf_11_clk                                         31.3  117.5  1.99%
    _44913_                                                    32.2  117.5  1.99%
    g_lane[7].u_lane.multiply_weight_exponent[2]$_DFF_P_       32.5  117.5  1.98%
    g_lane[7].u_lane.multiply_significand[0]$_DFF_P_           33.0  117.5  1.97%
    clkbuf_leaf_2__09178_                                      28.2  113.1  1.96%
    hold4643                                                   28.3  113.1  1.96%
    hold5330                                                   28.0  113.1  1.95%
    g_bank[0].u_bank.u_low.data_reg[98]$_DFF_P_                27.5  117.5  1.95%
    u_issue.data_weight[115]$_DFF_P_                           27.2  117.5  1.95%
    VSS
    clkbuf_leaf_1__09134_                                      25.9  121.5  1.98%
    clkbuf_leaf_2__09133_                                      25.9  121.5  1.98%
    clkbuf_leaf_13__09183_                                     27.2  121.5  1.98%
    _28955_                                                    26.8  121.5  1.98%
    _28968_                                                    26.8  121.5  1.98%
    u_issue.data_message[120]$_DFF_P_                          27.5  121.5  1.97%
    clkbuf_0__09171_                                           65.9   41.0  1.95%
    u_issue.data_message[115]$_DFF_P_                          27.0  119.9  1.93%
    u_issue.data_message[117]$_DFF_P_                          28.4  119.9  1.93%
    g_lane[4].u_lane.operand_product[29]$_DFF_P_               65.5   41.0  1.93%

With the means::

    VDD
    clkbuf_0__09134_                                           11.2   52.6  1.79%
    hold6846                                                   11.4   52.6  1.78%
    hold6864                                                   11.0   52.6  1.77%
    clkbuf_leaf_1__09138_                                      82.6   65.1  1.77%
    hold6820                                                   10.6   52.6  1.76%
    clkbuf_leaf_60_clk                                         81.6   65.1  1.76%
    hold7233                                                   81.5   65.1  1.76%
    hold6983                                                   11.7   52.6  1.76%
    g_lane[3].u_lane.add_sign$_DFF_P_                          82.8   65.1  1.75%
    hold6954                                                   12.0   52.6  1.75%
    VSS
    _42322_                                                    55.1   36.7  1.70%
    clkbuf_0__09125_                                           54.9   36.7  1.70%
    _34146_                                                    55.2   36.7  1.69%
    clkbuf_leaf_88_clk                                         65.6   35.6  1.68%
    _34147_                                                    55.6   36.7  1.67%
    g_lane[1].u_lane.history_3[5]$_DFF_P_                      66.2   35.6  1.67%
    _38541_                                                    65.3   35.6  1.67%
    _38712_                                                    66.5   35.6  1.66%
    clkbuf_0__09180_                                           48.3   36.7  1.66%
    _34157_                                                    54.4   36.7  1.66%

The remaining spots are within the limit by 0.6 points, so no further means were tried on the grade.
