area-repair-2: release 1.7's layout on the repaired RTL at REVISION 7, signed off at the bump grid's worst phase
================================================================================================================

Release 1.7's flow (``make area-layout``) ran on the RTL with the early read at the bank slot, with the new
M8/M9 grid of ``flow/pdn.tcl``, from an empty layout and backend folder at the flow's eight threads. The tie pairs
now read REVISION 7, the code kept for release 1.7's next fix: bit 1 moved from its TIELO to its TIEHI in
``area/rtl.patch``, with the bench patch, the tie check and the planted faults following. The tree step no
longer stops at release 1.3's chain check, the west end of the band takes local M5 and M7 pairs for the bump
grid's worst phase, and the tree's inner levels may take BUFx6f to bring the logic power back under its goal.
``make signoff-area`` then ran sign-off with the bumps at the worst phase: **SIGNOFF FAIL, 30 passed, failed:
record** alone, since the committed figures of run area-1 no longer hold for a new layout. The recording run on
the same layout then gave **SIGNOFF PASS, 30 passed**.

.. image:: area-repair-2_layout.png

REVISION 7
----------

The bench patch expects 7 and ``AREA_REVISION`` is 7, so the source copy is checked for 7 in the RTL and in the
bench. The bench (``make area-bench``, lock, design and bench) passed its 16 items on the copy at 7. On the same
copy with bit 1 back on its TIELO (``tests/faults/revision_stale_area.patch``, which now plants release 1.7's
first value, 5) every run failed::

    fail run/test=reset_min: BENCH FAIL: 6 errors in test=reset_min, first: CONFIG REVISION is 5, expected 7

The tie check's fault now moves bit 1 back to its TIELO and must print ``FAIL 1: area_revision_1_low is used, so
the bit reads 0, where REVISION 7 gives 1``, which it did on a copy of the final DEF. Bits 0 and 2 keep their
unused TIELO, so the two faults on those cells stand as they were.

The tree step's chain check
---------------------------

The stop of run area-repair-1 was traced on its own placement (the four-thread one, kept aside) in a scratch
copy of the flow outside the project that wrote the database before the setup repair, after it and before the
check. At placement, chain 3 ran through ``u_mbist.mode_reg`` into ``g_bank[0].u_bank.u_high.read_reg[88]``
through the repair tree of the memory test's mode net (an inverter, a BUFx6f, an INVx3) and ended at
``g_lane[5].u_lane.dispatch_valid``, which drives ``scan_out[3]``. The tree stage's setup repair sized that INVx3,
which drives 39 loads, up to ``CKINVDCx20_ASAP7_75t_R``. The check follows a chain only through cells whose names
start with BUF or INV, so it lost the chain at the mode register and then found the port fed by another flop.
Nothing was wrong with the chain: the check was. The project's scan shift check already counts CKINV, CKBUF and
HB cells as inverters and buffers.

The fix is in the check: ``flow/lp_cts.tcl`` takes buffers and inverters by the same names as the scan shift
check (BUF, HB, CKBUF, INV, CKINV) in its forward trace, its walk back from the port and its removal of cells
left without a load. On the database written before the check, the old check failed chain 3 as in the run and
the new one traced all 16 chains (112 to 530 flops). Moving ``read_reg[88]``'s scan input onto an AND2 output,
and then feeding ``scan_out[3]``'s port buffer from the mode register, each made the new check fail::

    lp_cts: scan_out[3] is not fed by the chain's last flop u_mbist.mode_reg$_SDFF_PP0_; back from the port:
    port_buffer3993 (BUFx4f_ASAP7_75t_R) <- g_lane\[5\].u_lane.dispatch_valid$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R)
    lp_cts: scan_out[3] is not fed by the chain's last flop g_lane\[5\].u_lane.dispatch_valid$_SDFF_PP0_; back
    from the port: port_buffer3993 (BUFx4f_ASAP7_75t_R) <- u_mbist.mode_reg$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R)

The whole tree stage then ran through on that placement with the fixed check. The clean eight-thread placement
of this run did not meet the case.

Layouts
-------

All at eight threads on the same synthesis (26,602 cells, 8,063 registers) and placement (setup +45.5 ps at
placement, no global-route overflow), sign-off's parasitics, slack, clocks, electrical and power checks on each
(setup at SS, hold at FF, logic power on the power virus at TT):

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup
     - Hold
     - Mean insertion; port skew; clock slew
     - Logic power
     - IR estimate, worst phase (centred), VDD / VSS
   * - A: the flow as it stood
     - +39.8 ps (``ingress_ready``)
     - +11.2 ps
     - 187.2; 40.5; 37.9 ps
     - 18.123 mW
     - 2.62 / 2.61% (1.62 / 1.48%)
   * - B: A with the west band pairs
     - +45.8 ps (lane 2, align to add)
     - +10.6 ps
     - 185.9; 37.4; 41.3 ps
     - 18.149 mW
     - 2.26 / 2.31% (1.40 / 1.46%)
   * - B with the sizing recovery at 34 ps of router slack
     -
     -
     -
     - 18.148 mW
     -
   * - C: B with BUFx6f in the tree (the layout signed off)
     - +44.2 ps (``ingress_valid``)
     - +9.5 ps
     - 187.5; 47.8; 40.1 ps
     - **18.030 mW**
     - 2.21 / 2.28% (1.30 / 1.43%); sign-off at the VSS worst phase 1.61 / 2.12%

IR at the worst phase
---------------------

``make ir-estimate`` over one repeat of the bump grid (0.1 um in x, 2.5 um in y, 40,000 phases, 1,764 runs) on
layout A::

    VDD: worst 2.62% at phase x 41.8 to 43.2, y 42.5, at 12.6 24.0 um (port_buffer3894); best 1.39% at phase x 65.8 to 66.7, y 5; spread 1.23 points; 1.62% at phase (0, 0)
    VSS: worst 2.61% at phase x 94.3 to 95.7, y 42.5, at 12.6 24.3 um (port_buffer3922); best 1.37% at phase x 28.3 to 29.2, y 5; spread 1.24 points; 1.48% at phase (0, 0)

At y 42.5 the bump rows fall at 48 and 98 um, over the macros, and the south row lies off the die, so each rail
has four bumps and the west end of the band lies about 80 um from the nearest one of either rail. The whole
western band read 2.2 to 2.6% at that phase, with its peak over the cluster of ingress port and hold buffers at
x 5 to 15 um, y 10 to 25 um (185 port buffers and about 530 hold buffers in 150 um2), just below the westmost
macro. Scaling one layer's resistance at a time by 1/10 showed where the drop lies: M8 and M9 together took it
to 1.41 / 1.30%, M6 to 2.21 / 2.18%, M1 and M2 to 2.10 / 2.17%, the M3 to M5 vias to 2.35 / 2.35%, and M5 alone to
2.42 / 2.41%. M8 and M9 already stand at the densest pattern the deck's wide-metal spacing allows, so the local
straps go where the current leaves them: M5 pairs at 2.7 um beside each core pair (whose pitch is 12.1 um) under
the western macros, clear of the channel mouths, which feed the M4 and M6 straps, and three M7 pairs 4 um apart
under the westmost macro, which bring it down from M8. Added to layout A's database for the analysis alone, they
gave 2.22 / 2.28%.

Put into ``flow/pdn.tcl`` behind two settings of the environment, the pairs first left 44 violations after
detailed routing, vias where a pair ended part way across a strap. Each change to the grid then gave another
placement, since the placer reads the grid, and two of them overflowed one gcell edge at x 183.5 to 184.1 um,
at the east channel's south mouth and then at its north end, 100 um from the pairs. The pairs therefore go in
at the start of the tree stage (``flow/area_straps.tcl``, one of release 1.7's tree steps, for the 110.97 um die
only), with vias only at full crossings and their top end 0.2 um below the macros, past the band's last M6 and
M8 straps. The placement is then that of layout A, byte for byte, and the route had no overflow and no
violation. ``flow/pdn.tcl`` is as at HEAD.

The same scan on layout C, the one signed off::

    VDD: worst 2.21% at phase x 41.8 to 43.2, y 42.5, at 12.6 24.6 um (port_buffer3884); best 1.26% at phase x 95.8 to 96.7, y 5; spread 0.95 points; 1.30% at phase (0, 0)
    VSS: worst 2.28% at phase x 94.3 to 95.7, y 42.5, at 39.4 8.1 um (clkbuf_leaf_5_clk); best 1.32% at phase x 48.3 to 49.2, y 5; spread 0.97 points; 1.43% at phase (0, 0)

The worst phase over both rails is x 94.3 to 95.7 um, y 42.5 um (VSS 2.28%, VDD 1.67% there), which is x -5 um
within the repeat; ``signoff/bumps-area.toml`` is written there, and sign-off's ``ir`` read VDD 1.61% (11.3 mV)
and VSS 2.12% (14.9 mV) at it. VSS now peaks under the first channel's south mouth (x 38 to 40 um), where the
pairs keep out of the row buses' M5 tracks.

Ten worst instances at the worst phase, VDD at x 42.5 um and VSS at x -5 um, y 42.5 um:

.. list-table:: Before (layout A) and after (layout C), the router's estimate
   :header-rows: 1

   * - VDD before
     - x, y (um)
     - Drop
     - VDD after
     - x, y (um)
     - Drop
   * - ``port_buffer3894``
     - 12.6, 24.0
     - 2.62%
     - ``port_buffer3884``
     - 12.6, 24.6
     - 2.21%
   * - ``port_buffer3922``
     - 12.6, 24.0
     - 2.62%
     - ``hold4583``
     - 12.4, 24.6
     - 2.20%
   * - ``port_buffer3784``
     - 12.2, 24.0
     - 2.61%
     - ``port_buffer3857``
     - 12.0, 24.6
     - 2.20%
   * - ``port_buffer3924``
     - 12.2, 24.0
     - 2.61%
     - ``port_buffer3744``
     - 12.9, 24.6
     - 2.20%
   * - ``hold5079``
     - 13.0, 24.0
     - 2.61%
     - ``hold4894``
     - 12.2, 24.6
     - 2.20%
   * - ``port_buffer3782``
     - 13.1, 24.0
     - 2.61%
     - ``port_buffer3783``
     - 11.9, 24.6
     - 2.20%
   * - ``hold5042``
     - 11.8, 24.0
     - 2.61%
     - ``port_buffer3926``
     - 13.0, 24.6
     - 2.20%
   * - ``port_buffer3781``
     - 11.7, 24.0
     - 2.61%
     - ``port_buffer3810``
     - 13.3, 24.6
     - 2.20%
   * - ``hold6066``
     - 13.3, 24.0
     - 2.60%
     - ``port_buffer3924``
     - 13.4, 24.6
     - 2.19%
   * - ``port_buffer3786``
     - 12.6, 24.6
     - 2.60%
     - ``hold5469``
     - 11.5, 24.6
     - 2.19%

.. list-table:: VSS, before (layout A, estimate) and after (layout C, sign-off's ``ir``)
   :header-rows: 1

   * - VSS before
     - x, y (um)
     - Drop
     - VSS after
     - x, y (um)
     - Drop
   * - ``port_buffer3922``
     - 12.6, 24.3
     - 2.61%
     - ``clkbuf_leaf_5_clk``
     - 39.4, 8.1
     - 2.12%
   * - ``port_buffer3938``
     - 12.9, 24.3
     - 2.60%
     - ``clkbuf_0__09145_``
     - 39.8, 9.7
     - 2.10%
   * - ``port_buffer3782``
     - 13.1, 24.3
     - 2.60%
     - ``_37394_``
     - 38.4, 8.1
     - 2.09%
   * - ``hold6178``
     - 12.6, 24.3
     - 2.60%
     - ``_37396_``
     - 38.4, 8.1
     - 2.09%
   * - ``port_buffer3926``
     - 13.3, 24.3
     - 2.60%
     - ``g_lane[0].u_lane.align_large[14]``
     - 40.1, 8.1
     - 2.09%
   * - ``port_buffer3916``
     - 13.5, 24.3
     - 2.60%
     - ``g_lane[0].u_lane.align_large[2]``
     - 39.5, 2.7
     - 2.09%
   * - ``rebuffer2346``
     - 6.6, 18.9
     - 2.60%
     - ``_37316_``
     - 39.5, 9.7
     - 2.09%
   * - ``hold5078``
     - 12.2, 24.3
     - 2.60%
     - ``g_lane[0].u_lane.align_large[4]``
     - 39.7, 2.7
     - 2.09%
   * - ``port_buffer3784``
     - 12.2, 24.3
     - 2.60%
     - ``_33637_``
     - 38.3, 2.7
     - 2.08%
   * - ``port_buffer3783``
     - 13.8, 24.3
     - 2.60%
     - ``g_lane[1].u_lane.multiply_significand[0]``
     - 33.4, 3.2
     - 2.08%

Sign-off's ten worst on VDD at its phase (x -5 um) peak at 1.61% (``clkbuf_leaf_5_clk``, 39.4, 8.4 um), then
the same port and hold buffers at 12 to 13 um, 24.6 um, at 1.60%.

Logic power
-----------

Layouts A and B read 18.123 and 18.149 mW, over the 18.10 mW goal, against 17.930 mW in run area-1. Split by
class against run area-1, the flops draw 0.06 mW more (8.52 mW) and the bank, issue and egress logic 0.04 mW more,
which is the early read and the rate it restores; the clock buffers 0.03 mW and the hold and repair buffers
0.06 mW more. Two means were tried:

- The ECO's sizing recovery at 34 ps of router slack in place of 40 ps (sign-off read 6.6 ps more than the
  router on layout B) took 4,575 cells down against 4,527 and 0.001 mW off. It was left out.
- The tree's inner levels may take the SLVT BUFx6f as well as BUFx8 and up (``AREA_TREE_BUFFERS``). The clock
  buffers fell from 3.50 to 3.38 mW (BUFx12f 151 to 121 cells, BUFx6f 116 to 154), the repair buffers rose by
  0.025 mW, and the logic power read 18.030 mW. The mean insertion rose by 1.6 ps to 187.5 ps and the port-register
  skew to 47.8 ps, both within their limits, and hold fell to +9.5 ps. This is the layout signed off.

Sign-off
--------

``taskset -c 0-3 make signoff-area SIGNOFF_CORES=4``, with the bumps of ``signoff/bumps-area.toml`` written at
the worst phase (``AREA_BUMP_OFFSET_X`` -5, ``AREA_BUMP_OFFSET`` 42.5) and the frozen reference now the committed
``area/floorplan.def`` (``frozen``: ports and pin order, 0 changes)::

    PASS  ir           2 of 2 items passed, 816 s
    PASS  slack        63 of 63 items passed, 862 s
    PASS  gatesim      24 of 24 items passed, 1692 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       28 of 28 items passed, 2057 s
    FAIL  record       17 of 19 items passed, 0 s
            fail excepted_endpoints: 878, recorded as 876 (within 0.02)
            fail wire_length_um: 3.4627e+05, recorded as 3.3893e+05 (within 6.78e+03)
    SIGNOFF FAIL eag-area (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

``record`` compared the figures with release 1.7's rows of ``runs/signoff.csv`` (run area-1): the early read
excepts two more endpoints, and the wires are 2.2% longer. The make target stopped at that exit, so its remaining steps ran
one by one on the same layout and sign-off folder, all passing: bumps check, power by class (leakage at SS
0.2461 mW), scan shift (16 chains, 112 to 541 flops, 12 tied spare flops skipped), the four-state reset run
(``rtl`` and ``netlist`` PASS), the floorplan check (10 passed), the tie check at REVISION 7, the SLVT share
(5.31% of 31,437 cells), ``scripts/ir_worst.py``, ``scripts/port_slack.py`` (``ingress_ready`` keeps 30 ps in
``func`` and ``bist``), the hold buffers (1,117, the scan class 63) and the equivalence proof (EQUIVALENT), the status-copy check (12 of 12 runs) and the hand-off views in ``build/handoff-area``, whose SDC of each mode passed its standalone check at SS and FF (``func`` setup +43.5 ps at SS, hold +8.8 ps at FF). The hand-off of this run carries run area-ir-1 as its hot-spot record; ``make signoff-area`` now writes it with this record and release 1.8's label.

Once the layout was taken, ``signoff run
signoff/eag-area.toml -j 4 --record`` on the same layout wrote its rows, with the same figures::

    PASS  faults       28 of 28 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eag-area: 30 passed; not applicable: antenna, rebuilt, levels, record


Targets
-------

Sign-off at SS for setup and FF for hold, power on the power virus at TT; release 1.7's figures from run area-1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.7 (run area-1)
     - This layout
   * - Die area
     - at most 23,200 um2 (23,600 locked)
     - 23,146 um2
     - 23,146 um2 (208.575 x 110.970 um), unchanged
   * - Ports; pin edges and order
     - release 1.6's
     - ``frozen`` against release 1.6
     - ``frozen`` against ``area/floorplan.def``, 0 changes
   * - Setup at SS, ``func`` and ``bist``
     - at least +30 ps
     - +37.8 ps
     - +44.2 ps (``ingress_valid`` to ``u_ingress.ready_reg``); TNS 0
   * - Hold at FF
     - at least +7 ps
     - +10.2 ps
     - +9.5 ps
   * - ``ingress_ready``
     - at least +30 ps
     - +38.9 ps
     - +45.1 ps
   * - Mean ``clk`` insertion at SS; port-register skew; clock slew
     - at most 197.4; 55.6; 60 ps
     - 191.8; 24.7; 43.7 ps
     - 187.5; 47.8; 40.1 ps
   * - Logic power, power virus at TT; cells' leakage at SS
     - at most 18.10 mW (18.5 locked); at most 0.30 mW
     - 17.930; 0.2566 mW
     - 18.030; 0.2461 mW
   * - Static IR, power virus, VDD / VSS
     - at most 2.4% a rail
     - 1.84 / 1.76%, bumps centred
     - 1.61 / 2.12% at the worst phase for VSS (sign-off); estimate 2.21 / 2.28% at each rail's worst phase, 1.30 / 1.43% centred
   * - Hold buffers
     - at most 1,900, the scan class at most 593
     - 1,169 (scan 88)
     - 1,117 (macro 54, scan 63, port 981, register 19)
   * - Stall share; SLVT share
     - at most 10%; at most 35%
     - 3.07%; 5.52%
     - 3.07%; 5.31%
   * - Cells at synthesis; chains; REVISION
     - at most 54,972; 16, at most 574 flops; 7
     - 26,586; 16 (112 to 545); 5
     - 26,594; 16 (112 to 541); 7
   * - DRC, LVS; ``equiv``, ``rtl``
     - clean
     - clean
     - 0 violations, LVS clean; both pass

What was not run or stays open
------------------------------

- Sign-off's configuration feeds the grid at one phase, the worst for VSS. At VDD's worst phase (x 42.5 um,
  y 42.5 um) sign-off's parasitics, power and IR checks alone, in a scratch configuration outside the project,
  read VDD 2.02% (14.1 mV at ``port_buffer3744``, 12.9, 24.6 um) and VSS 1.69%.
- ``area-floorplan-cut`` no longer runs in ``make signoff-area``, since release 1.6's final database does not
  build at this commit; it passed at commit 6d8318f.
- The ten worst instances before the pairs are the router's estimate on layout A; sign-off's ``ir`` ran on the
  final layout only.
- The chain check's fix was seen on the four-thread placement of run area-repair-1; the clean placement of this
  run never met a clock or hold cell on a chain.
- The layout is sensitive to the grid: any change to ``flow/pdn.tcl`` gives another placement, and the east
  channel's edge at x 184 um came within one track of overflow in two of them, as in run area-1 and run
  repair-probe-1.
