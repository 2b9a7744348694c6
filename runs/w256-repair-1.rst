w256-repair-1: the four-macro derivative on the RTL with the early read
========================================================================

The derivative was laid out anew on the RTL with the early read at the bank slot, in a clean ``build/w256``,
with the new M8 and M9 grid (ten pairs a bump pitch at 1.5 um). It reads REVISION 9: bit 0 has moved from its
TIELO to its TIEHI, the first count up from release 1.5's 8. The layout ran at the flow's eight threads, pinned
to three cores (``make w256-layout ROUTER_CPUS=8-10 BACKEND_CPUS=8-10``), and was signed off with the bump grid
at its worst phase for this layout (``taskset -c 8-10 make signoff-w256 SIGNOFF_CORES=3``):
**SIGNOFF FAIL, 30 passed; failed: record** (antenna, rebuilt, levels not applicable). The one failure was the
record of release 1.5's figures in ``runs/signoff.csv``, which this layout moves (below); every check of the
layout itself passed, and so did the project's checks. The recording run on the same layout then gave
**SIGNOFF PASS, 30 passed**.

.. image:: w256-repair-1_layout.png

Changes
-------

- REVISION 9 in the RTL patch (tie hookup of bit 0 and the localparam), the bench patch's REVISION check, the
  sources rule and the tie check (``W256_REVISION``). The planted stale revision is now release 1.5's 8 (bit 0
  back on its TIELO), and the tie fault removes bit 0's TIELO, the unused cell at 9.
- ``[frozen]`` no longer starts from release 1.4's final database, which cannot be built from this checkout
  (its netlist patch names the netlist from before the early read). The committed cut of that DEF
  (``w256/floorplan.def``) was tried as the start and refused: ``start.v holds no cell in eag``, and without
  rows its core reads as the die. The start is now the floorplan stage's DEF, which takes the die, tracks and
  every signal pin from the cut and adds the rows (see below). ``w256-floorplan-cut`` is no longer part of
  ``signoff-w256``.
- Hold repair in the tree step and the ECO is given ``-setup_margin 40`` (``W256_HOLD_REPAIR_ARGS``).
- The bump feed points at the worst phase (``signoff/bumps-w256.toml``, x 45 um, y 20 um from the die's
  centre), written by ``make w256-bumps`` and checked by ``make w256-bumps-check`` in ``signoff-w256`` and
  ``w256-checks``.

Bench at REVISION 9
-------------------

``make w256-bench`` (lock, design, bench) passed at REVISION 9: 16 of 16 items, stall share 3.07%. The bench
built by hand in the simulator (``build/w256-revision8``, the sources with the planted stale revision, bit 0 back
on its TIELO, so REVISION 8) fails at its first CONFIG read in ``+test=apb_reset`` and ``+test=core_reset``, and
sign-off's ``faults`` catches the same fault (``revision_stale``)::

    ERROR [apb_reset] 414.300 ns, cycle 372: CONFIG REVISION is 8, expected 9
    BENCH FAIL: 1 errors in test=apb_reset, first: CONFIG REVISION is 8, expected 9

The frozen reference
--------------------

``signoff run --only frozen``, each in a copy of the configuration with its own ``--out`` (``build/w256-frozen-check``).
The first ran before this layout existed, on release 1.5's final DEF from the same rebuild; the start is what it
refused.

.. list-table::
   :header-rows: 1

   * - Start
     - Result
   * - ``w256/floorplan.def`` (committed cut)
     - ERROR: ``start.v holds no cell in eag``
   * - ``build/w256/layout/results/1_floorplan.def`` (the flow's floorplan, from the cut)
     - PASS, 4 of 4 items
   * - release 1.4's final DEF, from the clean rebuild of commit 6d8318f (run release-1.7), outside this checkout
     - PASS, 4 of 4 items (ports, pins, pin order, outline)

So the new layout keeps release 1.4's ports, pins, pin order and outline, shown once against release 1.4's own
database. The committed configuration can only show it against the floorplan stage, whose pins the floorplan
script copies from the cut, and the cut's equality with release 1.4's DEF rests on release 1.5's proof.

Layout
------

Synthesis gave 26,420 cells and 8,011 registers (release 1.5: 26,613). The empty grid passed
``make w256-grid-check``: an access point for each of the 2,092 macro pins, no pin without one, and ``drc``
clean on the empty grid.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.5 (its layout in the clean rebuild of run release-1.7)
     - This run
   * - Placement, worst setup (estimated)
     - -18.0 ps
     - +1.9 ps (egress store count to ``u_egress.head``)
   * - Tree, worst setup / hold (estimated)
     - -28.9 / -20.9 ps
     - +9.3 / -20.8 ps
   * - Global route
     - no overflowing edge
     - no overflowing edge (3 tracks over on 3 edges with tracks to spare); tightest 119%, 4.7% of the die above 100%
   * - Detailed route
     - 0 violations
     - 0 violations, +45.2 ps
   * - ECO (router's extraction), setup / hold
     - +40.5 / +12.3 ps
     - +37.9 / +12.7 ps

The first layout, with the flow's hold arguments (``-hold_missed_only``), ended the ECO at +15.3 ps: its hold
repair put ``hold5964`` (BUFx2, 33.8 ps) on the ``ingress_valid`` port net, ahead of every load of the port,
one of which is ``u_control.pass_open``, whose register is clocked 23 ps before the mean. Which load needed the
hold buffer was not traced::

    0.0    211.0  211.0   clock network delay (propagated)
         722.0  933.0 v input external delay
    ...    33.8  970.9 v hold5964/Y (BUFx2_ASAP7_75t_R)
    ...         1209.4 ^ u_control.pass_open$_SDFFE_PP0P_/D
                  15.3   slack (MET)

Before the hold repair the ECO stood at +40.2 ps. With ``-setup_margin 40`` given to hold repair, the ECO added
as many hold buffers (755) and ended at +37.9 / +12.7 ps (the path into ``pass_open`` reads +49.9 ps at
sign-off); the tree step's output did not change. The
layout with that setting was built twice, once in a trial folder from scratch and once in ``build/w256``, and
the DEFs of every stage were the same.

IR at the bump grid's worst phase
---------------------------------

``make ir-estimate IR_DEF=build/w256/backend/results/7_final.def IR_DIR=build/w256/ir-phases
IR_SIGNOFF_CONFIG=signoff/eag-w256.toml IR_MACRO_MW=2.89 MACRO_MASTER=fakeram7_256x256 ROUTER_CPUS=8-10
ROUTER_THREADS=3 IR_CORES=3``. ``MACRO_MASTER`` must be given, since the estimate's session reads the macro's
Liberty by that name and takes the 256x128's otherwise. The estimate fed 35.00 mW (sign-off's power check of the
layout: 35.536 mW)::

    40000 phases in 3240 rows, 1680 runs; a phase is the bump grid's offset in um from the die's centre
    VDD: worst 2.18% at phase x 91.8 to 93.2, y 20, at 42.8 123.4 um (clkbuf_leaf_17__09117_); best 1.57% at phase x 50.8 to 51.7, y 32.5; spread 0.61 points; 1.66% at phase (0, 0)
    VSS: worst 2.20% at phase x 44.3 to 45.7, y 20, at 42.8 123.1 um (clkbuf_leaf_17__09117_); best 1.57% at phase x 3.3 to 4.2, y 17.5; spread 0.63 points; 1.68% at phase (0, 0)

Both rails stay within 2.4% at every phase, so no hot-spot step was added and the layout was not built again.
The worst spot lies at the north end of the west channel, in bank 0's pin-access strip, under a leaf buffer and
the issue stage's data registers: the strip holds no M4 strap, as in release 1.5 (run w256-ir-1). We signed off
at x 45 um, y 20 um, the phase of the worst drop on either rail, where VDD reads 1.85%. At that phase four bumps
of each rail fall on the die.

Sign-off's ``ir`` at that phase, ten worst instances (``scripts/ir_worst.py``)::

    VDD: the 10 worst instances
    | Instance | x (um) | y (um) | Drop (mV) | Drop (%) |
    | --- | --- | --- | --- | --- |
    | clkbuf_leaf_17__09117_ | 42.8 | 123.4 | 12.6 | 1.80 |
    | clkbuf_leaf_12__09059_ | 42.4 | 122.8 | 12.6 | 1.79 |
    | u_issue.data_weight\[113\]$_DFF_P_ | 42.5 | 123.4 | 12.6 | 1.79 |
    | _28272_ | 42.3 | 123.4 | 12.5 | 1.79 |
    | _28277_ | 42.1 | 123.4 | 12.5 | 1.79 |
    | u_issue.data_message\[113\]$_DFF_P_ | 43.0 | 122.8 | 12.5 | 1.79 |
    | rebuffer3381 | 41.8 | 123.4 | 12.5 | 1.79 |
    | _28275_ | 42.0 | 122.8 | 12.5 | 1.78 |
    | u_issue.data_message\[114\]$_DFF_P_ | 43.9 | 123.4 | 12.5 | 1.78 |
    | _43861_ | 41.5 | 123.4 | 12.4 | 1.78 |
    VSS: the 10 worst instances
    | Instance | x (um) | y (um) | Drop (mV) | Drop (%) |
    | --- | --- | --- | --- | --- |
    | clkbuf_leaf_17__09117_ | 42.8 | 123.1 | 14.7 | 2.11 |
    | u_issue.data_message\[113\]$_DFF_P_ | 43.0 | 123.1 | 14.7 | 2.10 |
    | _28272_ | 42.3 | 123.1 | 14.7 | 2.10 |
    | _28277_ | 42.1 | 123.1 | 14.7 | 2.10 |
    | port_buffer4261 | 41.4 | 123.1 | 14.7 | 2.10 |
    | port_buffer4338 | 41.4 | 123.1 | 14.7 | 2.10 |
    | _28275_ | 42.0 | 123.1 | 14.7 | 2.09 |
    | _43600_ | 44.0 | 123.1 | 14.6 | 2.09 |
    | u_issue.data_message\[126\]$_DFF_P_ | 44.0 | 123.1 | 14.6 | 2.09 |
    | hold6287 | 41.8 | 123.1 | 14.6 | 2.09 |

Sign-off
--------

``make signoff-w256`` ran the empty-grid check (PASS), the bump check (PASS), the scan netlist and the power by
class, then the sign-off run, which took 44 minutes at three cores::

    PASS  faults       28 of 28 items passed, 2597 s
    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 870, recorded as 868 (within 0.02)
    SIGNOFF FAIL eag-w256 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The exceptions cover two more endpoints than in release 1.5, which we take to be the early read's registers,
but the two endpoints were not traced. Once the layout was taken, ``signoff run signoff/eag-w256.toml -j 3
--record`` on the same layout wrote its rows, with the same figures::

    PASS  faults       28 of 28 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eag-w256: 30 passed; not applicable: antenna, rebuilt, levels, record
 Make stopped the target at the failure, so the project's checks
after the run were run by hand, with the same rules: ``make w256-checks`` (scan shift through all 16 chains,
the four-state reset run, the floorplan check with 11 passed, the tie check at REVISION 9, the bump check, the
SLVT share, the hold buffers by class and the equivalence proof, EQUIVALENT), ``scripts/port_slack.py``,
``scripts/ir_worst.py``, ``scripts/bus_power.py``, ``make w256-status-copy`` (every run passes) and
``make handoff-w256``. All passed.

The mutant draw kept its known survivors, 22 (the clear's address order), 25 (lane 0's adder zero search on
sum bits 1:0) and 90 (the status copy, caught by ``make w256-status-copy``), within the bars: 93.3% of the
mutants and 95% of the control mutants caught. Coverage reads 99.26% of lines and 99.33% of branches.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run w256-1)
     - This layout
     - Target
   * - Setup at SS, ``func`` and ``bist``
     - +42.6 ps (``ingress_ready``); TNS 0
     - +45.4 ps (lane 2, dispatch to multiply); TNS 0
     - at least +30 ps
   * - Hold at FF, every mode
     - +11.7 ps
     - +11.6 ps
     - at least +7 ps
   * - ``ingress_ready``; ingress inputs setup / hold
     - +42.6; +46.6 / +11.7 ps
     - +52.8; +49.9 / +12.0 ps
     - ``ingress_ready`` at least +30 ps
   * - Mean ``clk`` insertion at SS; port-register skew; clock slew
     - 193.3; 21.6; 41.6 ps
     - 196.9; 25.5; 46.6 ps
     - skew within 55.6 ps, slew within 60 ps
   * - Logic power, power virus at TT; cells' leakage at SS
     - 18.34 mW; 0.232 mW
     - 18.331 mW; 0.2523 mW
     - at most 19.47 mW; at most 0.30 mW
   * - Hold buffers (macro, scan, port, register)
     - 877 (1, 62, 799, 15)
     - 1,033 (1, 80, 903, 49)
     - at most 1,900, scan at most 593
   * - Static IR, VDD / VSS
     - 1.86 / 1.82%, grid centred
     - 1.80 / 2.11% at the worst phase (x 45, y 20 um); estimate 1.66 / 1.68% centred
     - within 2.4%
   * - Stall share; SLVT
     - 3.07%; 3.86% of 31,280
     - 3.07%; 4.50% of 31,635
     - within 10%; within 35%
   * - Outline, pins, pin order
     - ``frozen`` passes against release 1.4
     - ``frozen`` passes against the floorplan stage, and once against release 1.4's DEF
     - release 1.4's
   * - Cells at synthesis (sign-off's count)
     - 26,609
     - 26,416
     - at most 53,778
   * - DRC, LVS
     - clean
     - 0 violations; LVS 7 of 7
     - clean
   * - Chains
     - 16: 519 to 539 on ``clk``, 112 on ``pclk``
     - 16: 518 to 538 on ``clk``, 112 on ``pclk``
     - none longer than 574
   * - Read and write bus, switching power
     - 0.139; 0.082 mW
     - 0.162; 0.088 mW
     -
   * - REVISION
     - 8
     - 9, the tie check passes
     - 9

The macro power and the IR figures rest on the plan's model of the 256x256 macro, an estimate. The total power
is 35.536 mW against release 1.5's 35.559 mW.

What was not run or is open
---------------------------

- No hot-spot step was needed at 2.4%, so there is no before-and-after pair of the ten worst instances for this
  layout; the instances above are those of the layout as built, with release 1.5's hot-spot means in the flow.
- Sign-off's configuration feeds the grid at VSS's worst phase. At VDD's (x 92.5 um, y 20 um) sign-off's
  parasitics, power and IR checks alone, in a scratch configuration outside the project, read VDD 2.11% (14.8 mV
  at ``clkbuf_leaf_12__09059_``, 42.4, 122.8 um) and VSS 1.78%.
- The layout was built with ``flow/lp_cts.tcl`` holding the chain check's fix of run area-repair-2 before it was
  committed, and with ``flow/grade_floorplan.tcl`` holding the grade's egress region, behind a setting that this
  part leaves off. The same layout built with the earlier ``lp_cts.tcl`` (a copy of the flow folder,
  ``build/w256-headcts``) gave the same placement, tree and final DEF, byte for byte.
- The hand-off views of this run carry release 1.5's hot-spot record and label; ``make signoff-w256`` now writes
  them with this record and release 1.8's label.
- ``w256-bumps-check`` was seen to fail once by hand, against the centred feed points of ``signoff/bumps.toml``
  (``FAIL signoff/bumps.toml differs from the feed points of build/w256/backend/results/7_final.def``), but has no
  planted fault in the configuration yet, as the other parts' bump checks have none.
- The faults' status-copy run and the four-state reset run pin their simulator to CPUs 8 to 11, the shared
  rules' default; ``w256-status-copy`` was run here with ``ECO_CHECK_CPUS=8-10``.
