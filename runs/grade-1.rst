grade-1: the 1.0 GHz grade
==========================

The grade is release 1.1's RTL laid out again for ``clk`` at 1.000 ns in the outline, pins and macro row of the
release 1.1 final layout (``make grade-layout``, then ``signoff run signoff/eag-1g.toml``). The first whole
sign-off run of it passed every check but ``record``, which had no row for the grade yet; the row was then
written with ``--record``. The layout below is the one that the clean rebuild of run release-1.2 reproduced.

.. image:: grade-1_layout.png

Cells of the final layout, wiring and fill hidden.

What closed each class of path
------------------------------

The trial (run grade-trial-1) left one functional path that misses, ``ingress_ready``, and the steps below are
in the order they were taken.

- **Lane loop.** Synthesis at 1.000 ns closes it; every stage of the loop keeps over 39 ps in the trial and
  no skew is used. The synthesized netlist has 27,302 cells (26,889 for release 1.1) and 2.58% SLVT.
- **``ingress_ready``.** The stall sample of release 1.1 reads a copy of the ready register, made in the
  floorplan and stitched into a scan chain like any flop, so the ready register drives the port gate alone.
  Before the tree, the ready register and the port-reset stage register move beside the port gate on SLVT
  cells; placement had left the stage register 32 um away behind a repeater. After a first repair each takes
  a tap, and the tap now goes no further ahead of the mean arrival than 5% of the period less 5 ps: the stage
  register at 205.3 ps and the ready register at 206.8 ps against a mean of 241.9 ps on estimated wires. At
  sign-off the port-register skew is 26.0 ps and ``ingress_ready`` keeps +40.1 ps.
- **Ingress capture.** The buffers that feed the two slot gates and every buffer of the gated trees take the
  next stronger SLVT cell (20 buffers). The hold buffers on the ingress inputs fell from 1,211 to 879, and the
  ingress inputs keep +36.9 ps of setup, now the worst path of ``func`` and ``bist``.
- **Global route.** The first routed grade overflowed 2 gcell edges (58 wires on 56 tracks) in the 1 um strip
  above the macro row, at the west side of the fourth high macro. The egress read logic had spilled from the
  full east zone to the top of the channel beside it, and its nets to the egress slots ran along the strip.
  100 congestion rounds left the same 2 edges. A soft blockage over the top 8 um of each channel keeps global
  placement out of the channel mouths, and the route then had no overflow and no violation.
- **Repair.** The tree stage, the route stage and the ECO stage of the 900 MHz flow repair the rest as they
  did there. The flow's paths from ``scan_en`` to the scan enables, which sign-off does not time in ``func``
  and ``bist``, missed by up to 28.7 ps in the trial and close in repair.

Cost by stage
-------------

Setup is the router's figure at each stage (estimated wires up to the tree, the router's extraction after
routing), cells count taps and, at the end, fill-free final cells, and the SLVT share is that of
``scripts/slvt_share.py``. The share falls at the end because the hold buffers are RVT.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup
     - Cells
     - SLVT
     - Hold buffers
   * - Synthesis at 1.000 ns
     - met by synthesis' estimate, 0 ps to spare
     - 27,302
     - 2.58%
     - 0
   * - Placement, clocks ideal
     - -15.2 ps (``ingress_ready``)
     - 29,692
     - 7.25%
     - 0
   * - Tree, ready taps, slot trees, first repair
     - +24.1 ps
     - 31,268
     - 6.91%
     - 492
   * - Route, with repair on the global routes
     - +23.1 ps
     - 31,269
     - 6.91%
     - 493
   * - ECO repair of hold on extracted wires, fill
     - +37.6 ps (sign-off +36.9 ps)
     - 33,110
     - 6.55%
     - 2,334

Figures
-------

Release 1.1 from run eco1-1, the grade from this run, both from sign-off. Power is on the power virus, at TT
unless noted; SRAM power is the requirements' model at each grade's clock, so power and IR are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, 1.111 ns
     - Grade, 1.000 ns
   * - Setup at SS, ``func`` and ``bist``
     - +38.4 ps (``ingress_ready``)
     - +36.9 ps (``ingress_message[118]`` into slot 0)
   * - Setup at SS, ``shift``
     - +5312.1 ps
     - +5091.3 ps
   * - Hold at FF, every mode
     - +8.8 ps
     - +11.0 ps
   * - ``ingress_ready``, setup
     - +38.4 ps
     - +40.1 ps
   * - Ingress inputs, setup and hold
     - +75.0 and +13.4 ps
     - +36.9 and +13.6 ps
   * - Port-register skew, clock slew
     - 29.1 ps, 41.8 ps
     - 26.0 ps, 34.7 ps
   * - Clock latency at SS
     - 197.4 ps
     - 191.5 ps
   * - Placed cells, utilization
     - 32,775, 59.1%
     - 33,110, 59.2%
   * - SLVT share
     - 7.02%
     - 6.55%
   * - Hold buffers (macro, scan, port, register)
     - 2,823 (418, 1,186, 1,211, 8)
     - 2,334 (436, 1,005, 879, 14)
   * - Power at TT (internal, switching, leakage)
     - 36.72 mW (22.13, 7.18, 1.09)
     - 40.56 mW (24.72, 7.95, 1.09)
   * - SRAMs within it (model)
     - 17.25 mW
     - 18.84 mW
   * - Leakage at SS
     - 1.43 mW
     - 1.44 mW
   * - Static IR, VDD and VSS
     - 1.60%, 1.52%
     - 1.79%, 1.70%

The leakage includes the SRAM Liberty's 1.03 mW, a typical figure at every corner, so the cells' own leakage is
about 0.06 mW at TT and 0.41 mW at SS in both. Leakage at SS comes from ``--only power`` runs with the power
corner set to SS on a scratch configuration that includes each grade's own. The hold buffers are counted by
``scripts/hold_classes.py`` in the classes of run dr16-2.

Worst paths at sign-off::

    func, bist  SS setup  +36.9 ps  ingress_message[118] -> u_ingress.slot0_message[118]
                          +37.4 ps  ingress_weight[124] -> u_ingress.slot0_weight[124]
                          +40.1 ps  u_ingress.ready_reg -> ingress_ready
                          +41.4 ps  ingress_node[7] -> u_ingress.slot0_node[7]
    shift       SS setup  +5091.3 ps rst_n -> u_mbist.address[2]
    every mode  FF hold   +11.0 ps  u_egress.g_slot[2].value[24] -> u_egress.g_slot[1].value[100] (scan)
                          +11.3 ps  g_lane[6].u_lane.operand_bank[5] -> g_lane[4].u_lane.dispatch_forward[2] (scan)

Sign-off lists five paths a clock group, so no path between registers of ``clk`` is within 41.4 ps of the
period; the slack of each lane loop stage after repair was not read out separately.

Lines of the recording sign-off run (``signoff run signoff/eag-1g.toml --record``)::

    PASS  frozen       4 of 4 items passed, 105 s
    PASS  slack        63 of 63 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 153 s
    PASS  clocks       24 of 24 items passed, 293 s
    PASS  rtl          7 of 7 items passed, 456 s
    PASS  drc          3 of 3 items passed, 570 s
    PASS  ir           2 of 2 items passed, 622 s
    PASS  gatesim      24 of 24 items passed, 630 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       12 of 12 items passed, 219 s
    SIGNOFF PASS eag-1g: 30 passed; not applicable: antenna, rebuilt, levels, record

``gatesim`` runs the bench's twelve runs, among them the three memory test runs in ``bist`` mode, on the
synthesized and the final netlist with ``clk`` at 1.000 ns. The project's own checks on the same layout::

    scan shift: 16 passed, 0 failed (clk chains of 529 and 530 flops, chain 15 of 112)
    netlist: result PASS (four-state reset run; ingress_ready rose 260 cycles after the release)
    7 passed, 0 failed (floorplan and scan check, utilization 54.6% against the grade's bound of 56%)
    port_slack: PASS ingress_ready keeps 20 ps of setup slack in func, bist (+40.1 ps)
    PASS hold buffers: 2334, at most 2823
    PASS fold: u_ingress.ready_copy_reg takes its pins from the nets of u_ingress.ready_reg$_SDFF_PP0_
    Verdict: EQUIVALENT (exit 0)

What failed on the way
----------------------

- The first trial and the first two layouts read the release 1.0 netlist (see run grade-trial-1). The copy of
  the ready register stopped the floorplan on it, since that netlist has no stall sample, which is how the
  mistake showed.
- A make rule for the grade's final files called the grade's own make again without end, and was stopped; the
  rules now stand only in the outer make.
- The project's equivalence proof of the final netlist was INCONCLUSIVE with the copy, in mode ``replace``
  (6 minutes) and ``settled`` (7 minutes), and with the reset named it had not ended after 20 minutes. From
  power-up the copy may hold another value than the register for one cycle, for which the golden has no
  state. ``flow/fold_copy.tcl`` now checks that the copy is the register's cell with its next state, scan
  enable and clock taken from the same nets through buffers and inverters, and folds its readers back; the
  folded netlist is proved EQUIVALENT in 10 s. Sign-off's ``equiv`` and ``rtl`` take the unfolded netlist and
  pass.
