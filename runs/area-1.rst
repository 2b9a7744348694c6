area-1: release 1.7, the smaller outline
========================================

Release 1.7's layout was built by ``make area-layout`` at commit 4972390 (RTL and bench patches of commit 7d22daf)
in the outline that run area-trial-1 chose, 208.575 x 110.97 um, and ``signoff run signoff/eag-area.toml
--record`` signed it off: **SIGNOFF PASS, 30 passed** (antenna, rebuilt, levels not applicable; the record run writes the
figures), with all 28 planted faults caught. ``make signoff-area``'s own steps ran on the same layout: the floorplan
written again from release 1.6's final DEF matched ``area/floorplan.def``, the bump feed points matched
``signoff/bumps-area.toml``, and ``make area-power`` measured the power by class. The project's own checks passed on it: the scan shift run (16 chains, 112 to 545 flops, 12 tied spare flops
skipped), the four-state reset run (``rtl`` and ``netlist`` PASS), the floorplan check (10 passed; core
utilization 73.0% with the macros, the cells 45.9% of the core outside the macros), the tie check at REVISION 5,
the SLVT share, the hold buffers by class, ``scripts/port_slack.py`` and ``scripts/ir_worst.py``, and the
equivalence proof (EQUIVALENT against release 1.7's RTL). BIST ran on the final netlist in sign-off's ``gatesim``
check (24 of 24 runs of the bench, ``bist_drain``, ``bist_pass`` and ``bist_fail`` among them). ``make
area-status-copy`` passed its twelve runs, and ``make handoff-area`` wrote the views into ``build/handoff-area``
with each mode's SDC passing its standalone check at SS and FF.

The layout picture is ``runs/area-1_layout.png``: the eight macros along the north edge with the bank port
registers in the channels, the lanes, issue logic and APB in the 24.84 um band, the ingress zone along the west
edge and the egress buffer along the east edge and into the band's east end.

The end of the sign-off run::

    PASS  gatesim      24 of 24 items passed, 767 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       28 of 28 items passed, 1465 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eag-area: 30 passed; not applicable: antenna, rebuilt, levels, record

How the layout got here
-----------------------

The outline trial's placement at 110.97 um went through the tree stage unchanged, but the route stage stopped:
after the tree its global route left one M2 gcell edge a track over the adjusted capacity at the south mouth of
the east channel (x 183.5 to 184.1, y 25.7 to 26.2 um). The congestion map of the tree stage's placement shows
the busiest gcells along the macros' lower edge at each channel's south mouth, the east one above all, where the
thin band takes every wire that leaves a channel. Two placements with soft blockages over the south mouths
routed without overflow: 3 um below to 4 um above the macros, and 2 um below to 8 um above. The second kept more
setup (+41.3 against +35.6 ps at sign-off) and is the layout's setting (``AREA_SOUTH_MOUTH``).

Its logic power on the power virus read 18.434 mW at sign-off, over the 18.10 mW goal and 0.35 mW above release
1.6's 18.082 mW. Split by class against run eco3-1, the wires had grown in the egress logic and its port buffers,
the bank and issue logic and the clock tree's middle levels. At release 1.6's density of 0.35 the egress
buffer's region needs more area than the east zone, which is 28 um shorter than release 1.6's, so it ran 34 um
into the band under banks 2 and 3, far from the egress pins. These layouts were measured with sign-off's
parasitics, slack, clocks, electrical, power and ir checks on a copy of the configuration (logic power in mW,
setup at SS and hold at FF in ps):

.. list-table::
   :header-rows: 1

   * - Layout
     - Logic power
     - Setup
     - Hold
     - IR, worst rail
     - Note
   * - South mouths 2 / 8 um, egress density 0.35, leaf clusters 20 um
     - 18.434
     - +41.3
     - +10.6
     - 1.93%
     - the base
   * - Sizing recovery at a 32 ps margin in place of 40 (ECO stage only)
     - not measured
     -
     -
     -
     - 3,764 cells taken down against 3,692, and the stage's own setup fell to +12.2 ps after its hold repair
       and reroute, so it went no further
   * - Placement density 0.70 in place of 0.62
     - 18.559
     - +42.8
     - +10.2
     - 2.10%
     -
   * - Egress density 0.40
     - 18.351
     - +45.6
     - +9.6
     - 1.92%
     -
   * - Egress density 0.45
     - 18.358
     - +42.9
     - +10.5
     - 1.91%
     - adopted
   * - Egress density 0.50
     - 
     -
     -
     -
     - one M2 edge over capacity at global route
   * - Density 0.45, leaf clusters 30 um
     - 18.340
     - +40.1
     - +9.9
     - 1.85%
     -
   * - Density 0.45, leaf clusters 25 um
     - 18.290
     - +44.0
     - +9.8
     - 1.93%
     -
   * - Density 0.45, leaf clusters 25 um, leaves from the SLVT BUFx2
     - **17.930**
     - +37.8
     - +10.2
     - 1.84%
     - the layout of this run

A first layout at egress density 0.45 without the mouth blockages stopped in release 1.3's tree step, whose check
found ``scan_out[3]`` fed through two repair inverters from a flop other than its chain's last. The step stops
rather than pass on a chain it cannot account for; the layouts above did not meet it, and it was not looked into
further.

The last two changes set release 1.7's tree apart from release 1.3's (``AREA_CTS_SETTINGS``). The shorter band
packs its registers closer, so leaf buffers smaller than BUFx4f meet the tree's 40 ps slew aim: the tree has 236
BUFx2 and 150 BUFx3 leaves, and the clock group fell from 4.10 to 3.69 mW. Setup fell by 5 ps, to +37.8 ps, and
the mean insertion rose to 191.8 ps, both within their targets.

Targets
-------

Sign-off at SS for setup and FF for hold, power on the power virus at TT; release 1.6's figures from run eco3-1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.6
     - Release 1.7
   * - Die area
     - at most 23,200 um2 (23,600 locked)
     - 29,002 um2
     - **23,146 um2** (208.575 x 110.970 um)
   * - Ports; pin edges and order
     - release 1.6's (``frozen``)
     -
     - ``frozen`` passes (``ports``, ``pin_order``)
   * - Setup at SS, ``func`` and ``bist``
     - at least +30 ps (locked)
     - +44.0 ps
     - +37.8 ps (egress, ``egress_ready`` to ``u_egress.store_count[2]``); TNS 0
   * - Setup at SS, ``shift``
     - met at 10 ns
     - +4,957.7 ps
     - +5,057.7 ps
   * - Hold at FF, every mode
     - at least +7 ps (locked)
     - +11.5 ps
     - +10.2 ps; TNS 0
   * - ``ingress_ready``; ingress inputs setup / hold
     - at least +30 ps
     - +56.0; +45.8 / +13.1 ps
     - +38.9; +46.9 / +10.2 ps
   * - Mean ``clk`` insertion at SS (TT, FF)
     - at most 197.4 ps
     - 196.3 ps
     - 191.8 ps (144.6, 120.1 ps)
   * - Port-register skew; clock slew
     - at most 55.6; at most 60 ps
     - 45.1; 33.1 ps
     - 24.7; 43.7 ps
   * - Logic power, power virus at TT
     - at most 18.10 mW (18.5 locked)
     - 18.082 mW
     - **17.930 mW**
   * - Cells' leakage at SS
     - at most 0.30 mW
     - 0.2876 mW
     - 0.2566 mW
   * - Hold buffers
     - at most 1,900, the scan class at most 593
     - 1,176 (scan 75)
     - 1,169 (macro 225, scan 88, port 846, register 10)
   * - Static IR drop, power virus, VDD / VSS
     - at most 2.4% a rail
     - 1.54 / 1.41%
     - 1.84 / 1.76% (run area-ir-1)
   * - Stall share, sustained workload
     - at most 10%
     - 3.07%
     - 3.07%
   * - SLVT share
     - at most 35%
     - 5.67%
     - 5.52% of 31,399 cells
   * - Cells at synthesis
     - at most 54,972 (locked)
     - 27,486
     - 26,586
   * - Chains; spares; REVISION
     - 16, at most 574 flops; release 1.1's rule; 5
     - 16; 13 clusters; 4
     - 16 (112 to 545 flops); 6 clusters; 5
   * - DRC, LVS; ``equiv``, ``rtl``
     - clean; against release 1.7's RTL
     - clean
     - 0 DRC violations, LVS clean; both pass

Sign-off counts 26,586 cells in the synthesis of release 1.7's RTL, 27,486 in that of release 1.6's and 26,588
in that of release 1.4's, although release 1.7's RTL differs from release 1.6's only in the four tie pairs and the
revision port; where the 900 cells went was not looked into. All three netlists hold 8,061 registers.

Power
-----

On the power virus at TT (mW), leakage at SS beside, by ``make area-power``; release 1.6 from sign-off's power
report of run eco3-1 split the same way:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.6 cells
     - Release 1.6
     - Release 1.7 cells
     - Release 1.7
   * - Clock buffers
     - 751
     - 3.800
     - 774
     - 3.471
   * - Clock gates
     - 98
     - 0.224
     - 98
     - 0.219
   * - Flops
     - 8,087
     - 8.451
     - 8,073
     - 8.462
   * - Hold buffers, macro / scan / port / register
     - 160 / 75 / 921 / 20
     - 0.353
     - 225 / 88 / 846 / 10
     - 0.328
   * - Repair buffers and inverters
     - 2,397
     - 1.306
     - 2,584
     - 1.336
   * - Port buffers
     - 336
     - 0.189
     - 340
     - 0.258
   * - Logic, lanes
     - 11,983
     - 2.981
     - 11,830
     - 2.980
   * - Logic, banks, egress, issue and the other units
     - 6,655
     - 0.776
     - 6,483
     - 0.877
   * - Logic power (sign-off's figure)
     -
     - 18.082
     -
     - 17.930
   * - Logic power on the sustained workload
     -
     - 17.67
     -
     - 17.501

The smaller leaf buffers take 0.33 mW off the clock buffers. The port buffers and the units outside the lanes
draw 0.17 mW more: their wires to the edge pins, which keep release 1.6's order over a shorter edge, and to the
band, are longer.

Worst path of each class
------------------------

``scripts/worst_paths.py`` on the sign-off run, at SS in the ``func`` and ``shift`` modes::

    ingress inputs        +46.9 ps  ingress_valid -> u_ingress.ready_reg$_SDFF_PP0_/D
    ingress_ready         +38.9 ps  u_ingress_port_reset.stage2$_DFF_PN0_/QN -> ingress_ready
    lane, add             +47.4 ps  g_lane[3].u_lane.align_small[3]$_DFF_P_/QN -> g_lane[3].u_lane.add_leading_zeros[1]$_DFF_P_/D
    lane, align           +51.1 ps  g_lane[7].u_lane.operand_select_history_1$_DFF_P_/QN -> g_lane[7].u_lane.align_small[0]$_DFF_P_/D
    lane, multiply        +47.5 ps  g_lane[6].u_lane.dispatch_weight[2]$_DFF_P_/QN -> g_lane[6].u_lane.multiply_significand[14]$_DFF_P_/D
    lane, product         +64.8 ps  g_lane[6].u_lane.multiply_significand[15]$_DFF_P_/QN -> g_lane[6].u_lane.product_value[13]$_DFF_P_/D
    lane, result          +66.7 ps  g_lane[5].u_lane.add_leading_zeros[1]$_DFF_P_/QN -> g_lane[5].u_lane.result_value[23]$_DFF_P_/D
    macro                +563.2 ps  g_bank[1].u_bank.u_low.address_reg[0]$_DFF_P_/QN -> g_bank[1].u_bank.u_low.u_macro/addr_in[0]
    egress                +37.8 ps  egress_ready -> u_egress.store_count[2]$_SDFF_PP0_/D
    APB                  +832.4 ps  u_core_reset.stage2$_DFF_PN0_/QN -> u_apb.u_sync.stage1[2]$_DFF_P_/D
    scan                +5057.7 ps  rst_n -> u_mbist.address[7]$_SDFFE_PP0P_/D

The worst path is the egress one, from the ``egress_ready`` pin on the east edge to the egress buffer's store
count; release 1.6's was in lane 5 (+44.0 ps).

Older releases
--------------

Release 1.7 changed scripts that older layouts share, each keeping its old behaviour by default: the place stage
(``PLACE_PINS``), the floorplan (``CHANNEL_SOUTH_MOUTH``), release 1.5's tie-pair and spare step (its name
prefix), release 1.3's ECO step (``LP_RECOVER_MARGIN``), the bump-source script and the sign-off configurations,
whose bump feed points moved to a file of their own. Release 1.3's layout, built again at commit f111855 in a
folder of its own, came out byte for byte (DEF and GDS) as built in the work tree before these changes, and
release 1.5's, built at the same commit, byte for byte as built on a clone of commit 57167b1. The other layouts
were not built again here; the clean rebuild will compare all eight.

What was not run
----------------

- The clean rebuild of all eight databases and the rehearsal (``make signoff`` on a clean clone) has not been
  run for release 1.7.
- The spare rule gives six clusters here, five in the band and one in the west channel, against release 1.6's
  13; the channels' middles and the macro rows have none within 40 um.
- No lower height was tried with local straps at its IR gaps (run area-trial-1).
