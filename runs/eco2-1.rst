eco2-1: release 1.4, spare cells and the revision in metal
==========================================================

The ECO stages of ``eco2/eco2.mk`` ran on the release 1.3 final database (run lp-1) at commit 1aa3d2d, and
``signoff run signoff/eag-eco2.toml --record`` signed the result off: **SIGNOFF PASS, 30 passed** (antenna,
rebuilt, levels not applicable; the record run writes the figures). A first full run on the same layout passed
the same 30 checks and failed ``record`` only, for want of rows. ``make eco2-power`` measured the power by class,
and ``scripts/worst_paths.py``, ``scripts/port_slack.py``, ``scripts/hold_classes.py``,
``scripts/slvt_share.py`` and ``scripts/ir_worst.py`` gave the other figures. On the same layout the project's
scan shift run (16 chains, 26 tied spare flops skipped), four-state reset run, floorplan check (7 passed, 26 tied
spare flops skipped), tie-pair check and equivalence proof (EQUIVALENT against the RTL at REVISION 2) passed.

What the ECO added
------------------

The patch stage took out the fill, applied ``eco2/netlist.patch`` and placed 149 cells. The route stage routed
the 46 nets that they touch with no violation, the repair stage found nothing to repair on the new paths (0
cells added, 0 nets), and the fill stage put 386,932 fill cells back and 64 new ones beside the new cells.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Where
   * - Patch gates: OR4 x2, OR5, AO221, INV x3, AO32 x4
     - 11
     - By the APB read register, x 101.6 to 103.0 um, y 5.1 to 6.8 um
   * - REVISION tie pairs, a TIEHI and a TIELO a bit
     - 8
     - Abutting their AO32 in rows 15, 17, 19 and 20 (integration notes)
   * - Spare clusters of 10 cells, one in each 40 um square with a quarter of its area free of macros
     - 130
     - 13 clusters, each within its square (integration notes)

``frozen`` against the release 1.3 layout, with its goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - ``cells_moved``, ``cells_removed``
     - 0, 0
     - 0, 0
   * - ``cells_resized``
     - 0
     - at most 10
   * - ``cells_added``
     - 145 (the four open tie cells have no connection in the netlist view)
     - at most 250
   * - ``nets_rerouted``
     - 55: 28 new nets, the 18 routed nets that the patch touched, and 9 neighbours that the detailed router
       moved (``_00295_``, ``_00632_``, ``_02414_``, ``_19929_``, ``_19964_``, ``_27796_``, ``net151``,
       ``net4149``, ``net865``)
     - at most 500
   * - ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement``, ``clock_tree``
     - 0 changes each
     - kept

A run of ``frozen`` alone on the first database (run eco2-frozen-1) failed ``clock_tree`` with 26 changes, the
spare flops ``spare_0_flop_0`` to ``spare_12_flop_1``, whose clock pins lie on their clusters' tie nets. The
configuration now excepts ``spare_*`` from the comparison with that reason, and the insertion, skew and slew
goals judge the tree.

The tie pairs and spare clusters as placed, from ``scripts/check_tie_pairs.py --list --spares`` on the final
DEF (places are lower left corners in um; every cluster holds 10 cells and lies within its 40 um square)::

    | Bit | CONFIG bit | TIEHI | x, y (um) | TIELO | x, y (um) | Used |
    | --- | --- | --- | --- | --- | --- | --- |
    | 0 | 12 | eco2_revision_0_high | 102.222, 6.210 | eco2_revision_0_low | 102.060, 6.210 | eco2_revision_0_low |
    | 1 | 13 | eco2_revision_1_high | 102.276, 5.130 | eco2_revision_1_low | 102.438, 5.130 | eco2_revision_1_high |
    | 2 | 14 | eco2_revision_2_high | 101.790, 6.480 | eco2_revision_2_low | 101.628, 6.480 | eco2_revision_2_low |
    | 3 | 15 | eco2_revision_3_high | 101.790, 5.670 | eco2_revision_3_low | 101.628, 5.670 | eco2_revision_3_low |
    spare cluster 0: tie cell at (20.196, 20.790), cells in (19.980, 20.250) to (22.518, 21.330) um, 10 cells
    spare cluster 1: tie cell at (26.406, 60.210), cells in (26.082, 60.210) to (28.188, 61.290) um, 10 cells
    spare cluster 2: tie cell at (26.568, 100.710), cells in (26.082, 99.900) to (27.918, 101.250) um, 10 cells
    spare cluster 3: tie cell at (61.128, 20.520), cells in (59.940, 19.980) to (61.560, 21.330) um, 10 cells
    spare cluster 4: tie cell at (60.264, 51.570), cells in (56.376, 51.030) to (61.560, 52.650) um, 10 cells
    spare cluster 5: tie cell at (100.440, 20.520), cells in (99.090, 20.250) to (101.250, 21.330) um, 10 cells
    spare cluster 6: tie cell at (100.440, 51.300), cells in (100.170, 51.300) to (102.600, 52.110) um, 10 cells
    spare cluster 7: tie cell at (140.292, 21.060), cells in (140.022, 19.710) to (142.398, 21.600) um, 10 cells
    spare cluster 8: tie cell at (133.488, 61.020), cells in (133.056, 60.210) to (135.000, 61.290) um, 10 cells
    spare cluster 9: tie cell at (133.488, 100.980), cells in (131.976, 98.010) to (133.974, 101.790) um, 10 cells
    spare cluster 10: tie cell at (180.414, 20.520), cells in (179.928, 20.250) to (181.926, 21.330) um, 10 cells
    spare cluster 11: tie cell at (180.144, 60.480), cells in (178.308, 60.210) to (181.926, 61.290) um, 10 cells
    spare cluster 12: tie cell at (180.900, 100.170), cells in (179.874, 100.170) to (181.926, 101.520) um, 10 cells
    check_tie_pairs: PASS four pairs read REVISION 2, each abutting in its gate's row; M1, V1 and M2 wiring, a free M2 access over every unused output

The four patch inputs from release 1.3 are the ports ``psel``, ``penable``, ``pwrite`` and ``paddr[11:2]``
through their port buffers, and the QN of ``u_apb.ready_reg``. The D inputs of ``u_apb.read_reg[15:12]`` moved
to the AO32 outputs.

Timing
------

Sign-off at SS for setup and FF for hold:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run lp-1)
     - Release 1.4
     - Target
   * - Setup WNS, ``func`` and ``bist``
     - +44.0 ps
     - +44.0 ps (lane 5, dispatch to multiply), TNS 0
     - within 2 ps
   * - Setup WNS, ``shift``
     - +4,959.2 ps
     - +4,959.3 ps
     -
   * - ``ingress_ready``; ingress inputs setup / hold
     - +56.4; +46.3 / +13.1 ps
     - +56.4; +46.3 / +13.1 ps
     - each within 2 ps
   * - Hold WNS at FF, every mode
     - +11.5 ps
     - +11.5 ps, TNS 0
     - at least +10 ps
   * - Mean ``clk`` arrival at SS / TT / FF
     - 195.9 / 150.2 / 126.7 ps
     - 195.9 / 150.2 / 126.7 ps
     - within 1 ps at SS
   * - Port-register skew; clock slew
     - 45.1; 33.1 ps
     - 45.1; 33.1 ps
     - each within 1 ps
   * - New paths into ``u_apb.read_reg[15:12]``, setup at SS / hold at FF
     - +5,402.7 / +40.7 ps (the old paths)
     - +5,342.1 / +34.7 ps
     -
   * - Static IR, VDD / VSS
     - 1.54% / 1.41%
     - 1.54% / 1.41%, the same ten worst instances of each rail (run lp-ir-1)
     - at most 2.4%

Worst setup path of each class at SS (``scripts/worst_paths.py``); every class is release 1.3's within 0.2 ps::

    ingress inputs        +46.3 ps  ingress_valid -> u_control.pass_open/D
    ingress_ready         +56.4 ps  u_ingress.ready_reg/QN -> ingress_ready
    lane, add             +45.7 ps  g_lane[6].u_lane.align_large[0]/QN -> g_lane[6].u_lane.add_zero/D
    lane, align           +47.0 ps  g_lane[3].u_lane.operand_select_sum/QN -> g_lane[3].u_lane.align_small[2]/D
    lane, multiply        +44.0 ps  g_lane[5].u_lane.dispatch_weight[2]/QN -> g_lane[5].u_lane.multiply_significand[15]/D
    lane, product         +78.4 ps  g_lane[5].u_lane.multiply_significand[15]/QN -> g_lane[5].u_lane.product_value[14]/D
    lane, result          +62.2 ps  g_lane[0].u_lane.add_leading_zeros[0]/QN -> g_lane[0].u_lane.result_value[22]/D
    macro                +592.0 ps  g_bank[1].u_bank.u_low.chip_enable/QN -> g_bank[1].u_bank.u_low.u_macro_gate.u_icg/ENA
    egress                +44.6 ps  egress_ready -> u_control.pass_count[15]/D
    APB                  +886.0 ps  u_link.status_reg[39]/QN -> u_apb.status_reg[32]/D  (release 1.3: +885.8)
    scan                +4959.3 ps  rst_n -> u_mbist.address[6]/D  (shift mode)

Power
-----

On the power virus at TT, with the cells' leakage at SS from the same layout (``make eco2-power``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run lp-1)
     - Release 1.4
     - Target
   * - Logic power, ``power_mw - macro_power_mw``
     - 18.081 mW
     - 18.081 mW (+0.0002)
     - at most 18.10 mW
   * - Clock, sequential, combinational groups
     - 4.023, 8.452, 5.607 mW
     - 4.023, 8.452, 5.607 mW
     -
   * - Cells' leakage at SS
     - 0.2874 mW
     - 0.2876 mW
     - at most 0.289 mW
   * - Logic power, sustained workload
     - 17.670 mW
     - 17.670 mW
     -

By class, the 19 patch and tie cells draw 2 nW at TT and leak 0.02 uW at SS, and the 130 spare cells draw
15 nW and leak 0.18 uW, so the ECO's own cells account for the leakage step. In the class table the 26 spare
flops count with the flops (8,077) and the other 123 new cells form the class ``eco``. The project's bound on
the leakage was seen to fail once on release 1.3's own report with a bound of 0.28 mW (``FAIL cells' leakage at
the other corner: 0.2874 mW, above 0.28 mW``).

Cells and other figures
-----------------------

- 31,606 cells placed (release 1.3: 31,457), cell area 5,166.7 um2 (+18.5), utilization 58.59%.
- Hold buffers 1,176 (at most 1,200): macro 160, scan 75, port 921, register 20, as in release 1.3.
- SLVT 5.67% of 31,606 cells (release 1.3: 5.70% of 31,457); the ECO added no SLVT cell.
- Stall share 3.07% on the sustained workload; DRC 0, LVS clean; ``faults`` 15 of 15.
- ``gatesim`` runs the bench's twelve runs, among them the memory test runs ``bist_drain``, ``bist_pass`` and
  ``bist_fail`` in ``bist`` mode, on the synthesized and on the final netlist (24 of 24 passed). That is the
  BIST run on the final netlist; the project's scan shift and four-state reset runs are above.
- The synthesis of release 1.4's RTL, the reference of ``equiv``, has 26,588 cells (release 1.1's: 26,889).

Picture
-------

``runs/eco2-1_layout.png`` (``make eco2-picture``), cells only, with the new cells marked: the spare clusters in
one colour and the patch and tie cells, by the APB read register at the south edge, in the other.
