w256-1: release 1.5, the four-macro derivative
==============================================

The derivative's layout was built by ``make w256-layout`` at commit e4cb69d (RTL and bench patches of commit
a9c4647) and ``signoff run signoff/eag-w256.toml --record`` signed it off: **SIGNOFF PASS, 30 passed**
(antenna, rebuilt, levels not applicable; the record run writes the figures). ``make w256-power`` measured the
power by class, and ``scripts/worst_paths.py``, ``scripts/port_slack.py``, ``scripts/hold_classes.py``,
``scripts/slvt_share.py``, ``scripts/ir_worst.py`` and ``scripts/bus_power.py`` gave the other figures. On the
same layout ``make w256-checks`` passed: the scan shift run (16 chains, 24 tied spare flops skipped), the
four-state reset run, the floorplan check (11 passed), the tie-pair check at REVISION 8, the SLVT share, the
hold buffers by class and the equivalence proof (EQUIVALENT against the derivative's RTL). The empty grid passed
``make w256-grid-check`` before placement: an access point for each of the 2,092 macro pins and no DRC marker
beyond a stock block's.

Earlier runs on the same flow
-----------------------------

- A first full run failed ``frozen``: the start layout holds release 1.4's 256x128 macros, and with only the
  256x256 listed the check's session found no view for them. A second ``[[macro]]`` entry for the 256x256 with
  its model had made the check read that macro's LEF twice, so the model is now given under ``[sim]`` and the
  256x128 has an entry of its own, with the reason in the configuration.
- In that run the grid fault had no build step, which ``faults`` refuses; it now plants a pin-access strip of
  0 um in the derivative's make file.
- Its layout put the ready register on a tap off the tree that reached it later than its leaf (228.1 against
  206.2 ps), and ``ingress_ready`` read +36.8 ps at sign-off. The tree stage now keeps the leaf where no tap comes
  earlier (``READY_TAP_EARLIER``, set for the derivative alone), and it reads +42.6 ps.
- The tie check failed on bit 2 of an earlier layout: the synthesized gate took the bit on a pin in the middle
  of the cell, and the router reached it over M3. Each bit net now enters the read logic through a BUFx2,
  whose input pin is at its edge, and the bit nets are routed first.
- Spare cells moved into a pin-access strip at later legalization, and repair took out their buffers and
  inverters. The clusters are now fixed in place and, but for the flops, kept from repair.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run eco2-1)
     - Release 1.5
     - Target
   * - Setup at SS, ``func`` and ``bist``
     - +44.0 ps
     - +42.6 ps (``ingress_ready``); TNS 0
     - at least +30 ps
   * - Hold at FF, every mode
     - +11.5 ps
     - +11.7 ps; TNS 0
     - at least +7 ps
   * - ``ingress_ready``; ingress inputs setup / hold
     - +56.4; +46.3 / +13.1 ps
     - +42.6; +46.6 / +11.7 ps
     - at least +30 ps
   * - Mean ``clk`` insertion at SS; port-register skew; clock slew
     - 195.9; 45.1; 33.1 ps
     - 193.3; 21.6; 41.6 ps
     - skew within 55.6 ps, slew within 60 ps
   * - Logic power, power virus at TT; cells' leakage at SS
     - 18.08 mW; 0.288 mW
     - 18.34 mW; 0.232 mW
     - at most 19.47 mW; at most 0.30 mW
   * - Hold buffers (macro, scan, port, register)
     - 1,176 (160, 75, 921, 20)
     - 877 (1, 62, 799, 15)
     - at most 1,900, scan at most 593
   * - Static IR, VDD / VSS; stall share; SLVT
     - 1.54 / 1.41%; 3.07%; 5.67%
     - 1.86 / 1.82%; 3.07%; 3.86% of 31,280
     - within 2.4%; within 10%; within 35%
   * - Outline, pins, pin order
     - 
     - ``frozen`` passes against release 1.4 (ports, pins, pin order, outline)
     - release 1.4's
   * - Cells at synthesis; placed
     - 26,588; 31,606
     - 26,613; 31,280
     - at most 53,778 at synthesis
   * - DRC, LVS
     - clean
     - clean
     - clean
   * - Chains
     - 16
     - 16: 519 to 539 flops on ``clk``, 112 on ``pclk``
     - none longer than 574

The macro power and the IR figures rest on the plan's model of the 256x256 macro, an estimate. The ECO stage
took 3,343 cells back down (79 in size, 3,219 in threshold, 45 in both) and added 675 cells, and 252 nets were
routed again. The chains dealt again by leaf have 527 hops between leaves against 4,531 as stitched, and
17.7 mm of scan hops against 22.8 mm.

Power
-----

By group on the power virus at TT (``make w256-power``; release 1.4's from run eco2-1 by the same split):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.4
     - Release 1.5
   * - Clock (tree, clock gates)
     - 4.023 mW
     - 3.877 mW
   * - Sequential
     - 8.452 mW
     - 8.477 mW
   * - Combinational
     - 5.607 mW
     - 5.985 mW
   * - Logic power (``power_mw - macro_power_mw``)
     - 18.081 mW
     - 18.338 mW
   * - Macros, with the adjustment
     - 17.251 mW (eight 256x128)
     - 17.221 mW (four 256x256)
   * - Cells' leakage at SS
     - 0.2876 mW
     - 0.2321 mW
   * - Sustained workload, logic power
     - 
     - 17.919 mW

The logic power rises 0.26 mW, within the plan's estimate of at most 1 mW. The combinational group rises
0.38 mW and the clock group falls 0.15 mW; we did not trace either change to its cells beyond the buses' share
below. The class table is in ``build/signoff/power-w256/virus.classes``.

The read bus (the nets that leave the banks' read registers) and the write bus (the nets into their data
registers) take 0.139 and 0.082 mW of switching power, against 0.138 and 0.050 mW in release 1.4 (run
eco2-1, the same script): the write broadcast now spans the die from the lanes to all four banks. Their global
route is 29,780 and 8,968 um (run w256-channel-1).

Worst setup path of each class at SS (``scripts/worst_paths.py``)::

    ingress inputs        +46.6 ps  ingress_valid -> u_control.pass_open$_SDFFE_PP0P_/D
    ingress_ready         +42.6 ps  u_ingress_port_reset.stage2$_DFF_PN0_/QN -> ingress_ready
    lane, add             +47.9 ps  g_lane[0].u_lane.align_subtract$_DFF_P_/QN -> g_lane[0].u_lane.add_zero$_DFF_P_/D
    lane, align           +49.2 ps  g_lane[6].u_lane.operand_bank[24]$_DFF_P_/QN -> g_lane[6].u_lane.align_small[6]$_DFF_P_/D
    lane, clock gate enable   +677.4 ps  g_lane[5].u_lane.align_valid$_SDFF_PP0_/QN -> g_lane[5].u_lane.u_add_gate.u_icg/ENA
    lane, dispatch       +443.9 ps  scan_in[10] -> g_lane[1].u_lane.dispatch_message[15]$_DFF_P_/SI
    lane, history        +770.8 ps  g_lane[7].u_lane.result_value[21]$_DFF_P_/QN -> g_lane[7].u_lane.history_1[21]$_DFF_P_/D
    lane, multiply        +43.3 ps  g_lane[2].u_lane.dispatch_weight[2]$_DFF_P_/QN -> g_lane[2].u_lane.multiply_significand[14]$_DFF_P_/D
    lane, operand        +267.9 ps  g_lane[6].u_lane.product_row[0]$_DFF_P_/QN -> g_lane[6].u_lane.operand_bank[23]$_DFF_P_/D
    lane, product         +97.9 ps  g_lane[6].u_lane.multiply_weight_exponent[0]$_DFF_P_/QN -> g_lane[6].u_lane.product_value[11]$_DFF_P_/D
    lane, result          +58.1 ps  g_lane[6].u_lane.add_leading_zeros[0]$_DFF_P_/QN -> g_lane[6].u_lane.result_value[22]$_DFF_P_/D
    macro                +514.7 ps  g_bank[1].u_bank.address_reg[2]$_DFF_P_/QN -> g_bank[1].u_bank.u_macro/addr_in[2]
    egress                +47.4 ps  egress_ready -> u_control.pass_count[10]$_SDFFE_PP0P_/D
    APB                  +761.4 ps  u_core_reset.stage2$_DFF_PN0_/QN -> u_apb.u_sync.stage1[2]$_DFF_P_/D
    scan                +5064.6 ps  rst_n -> u_mbist.address[4]$_SDFFE_PP0P_/D

Tie pairs and spare clusters
----------------------------

The placement step put each REVISION bit's pair beside a BUFx2 of its own, in rows 5 to 9 beside the APB read
register (x 101.3 to 104.5 um, y 2.2 to 3.8 um), the used cell outermost: bits 0 to 2 on their TIELO, bit 3 on
its TIEHI. ``make w256-check-ties`` finds each bit net on its one cell and on M1, V1 and M2 alone, with a free
M2 access over every open output. The 12 spare clusters (120 cells) sit in the 40 um squares that keep a quarter
of their area clear of the macros and the pin-access strips, each within its square. The integration notes give
every place.

IR
--

The ten worst instances of each rail, with and without the hot-spot means, are in run w256-ir-1. The drop peaks
in the west channel beside bank 1's pin edge, at 1.86% on VDD and 1.82% on VSS.

What was not run
----------------

The derivative's bench is release 1.4's with the patch's changes. Mutants 22 (the clear's address order, which
the specification leaves open) and 90 (the status copy, caught by ``make w256-status-copy`` and its planted
fault) survive sign-off's draw, within the bars. Nothing else was skipped.

.. image:: w256-1_layout.png

The final layout, cells only: the four macros along the north edge, the two channels, the lanes below.
