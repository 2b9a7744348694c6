ir-1: power and static IR drop on the power virus
=================================================

Sign-off's power and IR checks on route-1 (RTL 2839a4d), with the power-virus run ``+test=virus`` as the
workload (45.0 us, 100% of 129,898 pins annotated), at the typical corner, with the bumps as the only sources.

Power
-----

.. list-table::
   :header-rows: 1

   * - Part
     - mW
   * - Total
     - 36.5
   * - Macros (eight SRAMs)
     - 17.2
   * - Sequential
     - 8.3
   * - Combinational
     - 6.1
   * - Clock tree
     - 4.9
   * - Leakage
     - 1.1

The power check's instance report gave each SRAM 1.36 mW from its Liberty view with the gated clock (1.22 mW
internal, 0.13 mW leakage). The IR model asks 0.3 mW plus 3.7 mW per access per cycle, and in the power virus
each macro is accessed in half the cycles, so 2.15 mW. The configuration therefore adds 0.79 mW per macro, and
the eight macros then draw 17.2 mW. These figures rest on the SRAM model and are estimates.

Drop
----

.. list-table::
   :header-rows: 1

   * - Rail
     - Without the SRAM adjustment
     - With it
     - Limit
   * - VDD
     - 1.95% (13.7 mV)
     - 2.06% (14.4 mV)
     - 2.4%
   * - VSS
     - 2.04% (14.3 mV)
     - 2.15% (15.1 mV)
     - 2.4%

Both rails are within the limit, which is 3% at 1.25 times this power. The ten worst instances of each rail, with
the adjustment (``scripts/ir_worst.py`` on the run's ``ir`` folder, fill and tap cells left out)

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

The hot spot is not over the lanes, where the plan expected it, but at the north end of the 15 um channel
between the first two low macros (x 24 to 39 um, y 130 to 135 um). The issue registers and the first lanes'
dispatch registers sit there, at the macros' pins, with clock leaf buffers and hold buffers among them. The
channel is fed only from the M9 straps above the macros, 15 um from the last row of bumps, and its M5 to M7
straps are kept sparse for the row buses.

This layout had no local straps. Run ir-2 adds them at the north ends of the channels and compares.
