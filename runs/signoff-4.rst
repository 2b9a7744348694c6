signoff-4: sign-off of the frozen RTL with the crossing fix
===========================================================

The whole flow and sign-off run on RTL cd90ca7, which differs from 2839a4d only in the crossing fix of run
crossing-1. Synthesis gave 26,254 cells; placement, the tree and routing were rebuilt from it with the local
channel straps of ir-2.

Last lines of the sign-off run::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_sustained_stall_pct=3.07 synth_cells=26254 die_area_um2=29002 core_area_um2=28252
    cell_area_um2=5306.7 wire_length_um=3.053e+05 power_mw=36.183 period_ns=1.111 setup_slack_ns=0.036539
    hold_slack_ns=0.007637 timed_endpoints=52481 exceptions=17 excepted_endpoints=678 max_delays_ns=11.111
    SIGNOFF PASS eag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3
     - signoff-4
   * - Setup slack at SS
     - +35.3 ps
     - +36.5 ps (``ingress_ready`` output, the worst path)
   * - Hold slack at FF
     - +6.6 ps
     - +7.6 ps
   * - Drop, VDD / VSS
     - 1.63% / 1.65%
     - 1.86% / 1.77%
   * - Port register skew (limit 55.6 ps)
     - 41.6 ps
     - 22.7 ps
   * - Clock slew at TT
     - 34.5 ps
     - 41.2 ps
   * - Placed cells, hold buffers
     - 33,178, 3,593
     - 33,190, 3,819
   * - SLVT share
     - 8.02%
     - 7.00%
   * - Mutants caught, all / control
     - 96.7% / 95%
     - 93.3% / 95%

The RTL change is small, but it moved placement, so the tree and the worst IR spot moved too. The worst drop now
sits at the south-west corner of the first macro (x 11 to 13 um, y 51 to 52 um), among the tree's upper buffers,
and both rails stay within 2.4%. The scan shift run passed on all 16 chains, the four-state reset run passed on
the RTL and the netlist, and the SLVT share is 7.00%.

Ten worst instances of each rail::

    VDD: the 10 worst instances
    | Instance | x (um) | y (um) | Drop (mV) | Drop (%) |
    | --- | --- | --- | --- | --- |
    | clkbuf_3_1__f_clk | 11.2 | 52.1 | 13.0 | 1.86 |
    | clkbuf_leaf_3__09110_ | 12.4 | 51.0 | 13.0 | 1.86 |
    | u_issue.data_weight\[12\]$_DFF_P_ | 12.5 | 51.0 | 13.0 | 1.86 |
    | _29024_ | 11.4 | 52.1 | 13.0 | 1.86 |
    | _43663_ | 11.8 | 52.1 | 13.0 | 1.85 |
    | rebuffer1420 | 11.7 | 51.0 | 12.9 | 1.85 |
    | hold6654 | 11.1 | 52.1 | 12.9 | 1.85 |
    | _43664_ | 11.5 | 51.0 | 12.9 | 1.85 |
    | u_issue.data_weight\[13\]$_DFF_P_ | 12.3 | 52.1 | 12.9 | 1.84 |
    | _43794_ | 11.3 | 51.0 | 12.9 | 1.84 |
    VSS: the 10 worst instances
    | Instance | x (um) | y (um) | Drop (mV) | Drop (%) |
    | --- | --- | --- | --- | --- |
    | clkbuf_3_1__f_clk | 11.2 | 51.8 | 12.4 | 1.77 |
    | clkbuf_leaf_24_clk | 11.4 | 51.8 | 12.4 | 1.77 |
    | g_lane\[5\].u_lane.operand_product\[18\]$_DFF_P_ | 54.4 | 42.1 | 12.3 | 1.75 |
    | clkbuf_0__09108_ | 55.7 | 41.6 | 12.3 | 1.75 |
    | g_lane\[5\].u_lane.operand_product\[20\]$_DFF_P_ | 54.8 | 42.1 | 12.3 | 1.75 |
    | _43663_ | 11.8 | 51.8 | 12.3 | 1.75 |
    | clkbuf_0__09107_ | 53.3 | 42.1 | 12.3 | 1.75 |
    | rebuffer2354 | 55.2 | 42.1 | 12.2 | 1.75 |
    | g_lane\[6\].u_lane.u_dispatch_gate.u_icg | 55.5 | 41.6 | 12.2 | 1.75 |
    | rebuffer2352 | 55.6 | 42.1 | 12.2 | 1.74 |

Clean rebuild
-------------

``make signoff`` in a fresh clone of commit 62424ce, with an empty home folder, rebuilt every stage (the final
DEF was byte for byte the one above), ran the whole sign-off, the project's checks and the hand-off views::

    SIGNOFF PASS eag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scan shift: 16 passed, 0 failed
    rtl: result PASS
    netlist: result PASS
    PASS SLVT share 7.00% of 33190 cells, limit 35%

``make ci`` also passed in a fresh clone of the same commit.
