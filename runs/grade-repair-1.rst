grade-repair-1: the 1.0 GHz grade on the repaired RTL, signed off at the bump grid's worst phase
===============================================================================================

The grade is release 1.1's function with the early read at the bank slot, laid out anew for ``clk`` at 1.000 ns in
release 1.1's outline and pins, with the M8 and M9 grid of ten pairs a bump pitch. We built it with
``make grade-layout`` at eight router threads pinned to three cores, from a grade build folder emptied of its
placement and backend, estimated the drop over one repeat of the bump grid with ``make ir-estimate``, wrote
``signoff/bumps-1g.toml`` at the worst phase and signed it off with ``make signoff-1g``. Three layouts were made;
the third is the one signed off.

.. image:: grade-repair-1_layout.png

Cells of the final layout, wiring and fill hidden. The east region now runs along the band under the fourth high
macro.

Sign-off's frozen reference
---------------------------

Release 1.1's final database no longer builds, since its netlist patch names the cells of a netlist synthesized
before the early read. ``[frozen]`` in ``signoff/eag-1g.toml`` now starts from the committed cut of that layout,
``grade/floorplan.def``, which ``grade-floorplan-cut`` proved equal to a fresh cut at the release 1.2 commit, and
keeps ports, pins, pin order and outline as before. ``make signoff-1g`` no longer runs the cut check; the rule
stays for a tree where release 1.1 builds. A probe run of ``--only frozen`` on the tree stage's DEF passed
4 of 4, and the same run on a copy with ``ingress_valid`` moved to the die's centre failed ``pins`` and
``pin_order``, so the reference is read and compared.

The planted faults of the grade need no release 1.1 layout: the bench and reset faults patch the patched sources
in ``build/eco1/src``, which ``eco-sources`` writes from the RTL at this commit (every hunk applies, two with an
offset of a few lines), and the others damage the grade's own final DEF, netlist or committed samples. The whole
copies of 1.8 to 2.9 GB of the release history follow the size of the build folder: sign-off copies the whole
project below 3 GB. The build folder holds about 30 GB now, so the copies carry only the files that a fault reads
or names. ``faults`` passed 12 of 12.

Three layouts
-------------

Synthesis at 1.000 ns gives 26,922 cells, 8,063 of them registers, met with 1 ps to spare by the synthesis
estimate (26,914 cells in sign-off's own synthesis).

**Layout 1, the flow as it stood.** The trial (``make grade-trial``, clocks built, no repair) had the lane loop's
align stage at -27.8 ps in lane 7 and four other lanes within -9 ps, ``ingress_ready`` at -57.8 ps and the
``scan_en`` paths of the flow at up to -66.2 ps. The tree stage repaired setup to +11.3 ps. The global route then
overflowed one gcell edge at the west pin face of the north-east macro::

    violation type: Horizontal congestion
        srcs: net:_02039_ net:_02051_ net:_02338_
        comment: capacity:2 usage:3 congestion:1
        bbox = (184.1100, 109.4400) - (184.6800, 110.0100) on Layer -

The three nets run from egress slot registers at x 203 um to the head multiplexer at x 183 um. Of the 1,374 placed cells
that drive or read an egress register's data, 1,016 stood in the last 4 um of the channel west of that macro and
265 in the east zone: the egress registers alone (504 um2) fill the east zone at the placement density, so their
multiplexers went to the nearest free sites, across the macro, and the slot wires came back over it and down at
its pin face. Repair-probe-1's overflow at x = 184 um lies at the same face.

**Layout 2, the egress read logic in the east region.** The grade's floorplan now puts every cell that drives or
reads an egress register's data into the east region (``EGRESS_LOGIC_REGION=1``, 1,382 cells), which runs
further along the band (614.6 um2 of members). At placement the wire length fell from 366,084 to 343,709 um and
the tightest area from 119% to 110%. The global route had no overflow, repair on the global routes left +10.0 ps
and the detailed route no violation. The drain's read path into the head (``u_drain.tag3_address`` through the read
crossbar to ``u_egress.head[125]``) read -75.6 ps after the tree, a pre-selected bank word crossing from x 77 um to
the east region on an OA331x1, and closed in the route stage's repair. The layout closed at +31.2 / +12.6 ps on
the router's extraction, but with 2,880 hold buffers, over release 1.1's 2,823:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2 (run grade-1)
     - Layout 2
     - Layout 3
   * - Macro
     - 436
     - 593
     - 599
   * - Scan
     - 1,005
     - 1,259
     - 59
   * - Port
     - 879
     - 1,019
     - 1,006
   * - Register
     - 14
     - 9
     - 16
   * - All
     - 2,334
     - 2,880
     - 1,680

**Layout 3, the chains dealt by clock leaf.** The tree stage now also runs release 1.3's tree steps
(``flow/lp_cts.tcl``, after the grade's own), whose step deals each clock's flops to its chains a leaf at a time
once setup is repaired; its trim of the mean insertion is left out, since the grade has no insertion target. The
stitched chains had 4,560 hops between leaves, 2,275 of them to a later-clocked leaf; dealt by leaf, 450 and 100.
The scan class fell from 1,259 to 59 buffers. Placement is that of layout 2.

::

    lp_cts: chains as stitched: 4560 hops between leaves, 2275 to a later leaf, 951 by over 5 ps, 19238 um of hops
    lp_cts: chains by leaf: 450 hops between leaves, 100 to a later leaf, 87 by over 5 ps, 19008 um of hops, 62 buffers and inverters removed, 4 port buffers added

The ready register and the port-reset stage register each took a tap about 29 ps ahead of the mean arrival
(195.6 and 194.8 ps against 224.6 ps on estimated wires), inside the port-register window.

.. list-table:: Setup and hold by stage, the router's figures (ps)
   :header-rows: 1

   * - Stage
     - Layout 1
     - Layout 2
     - Layout 3
   * - Tree and first repair, setup / hold
     - +11.3 / -23.3
     - -75.6 / -19.9
     - -101.3 / -15.8
   * - Global route after repair
     - +11.8, 1 edge over
     - +10.0, no overflow
     - +15.7, no overflow
   * - Detailed route, extracted
     - not run
     - +18.1
     - +22.5
   * - ECO hold repair
     - not run
     - +31.2 / +12.6
     - +32.5 / +12.6

IR at the worst phase
---------------------

``make ir-estimate IR_DEF=build/grade/backend/results/7_final.def IR_DIR=build/grade/ir-phases
IR_SIGNOFF_CONFIG=signoff/eag-1g.toml IR_MACRO_MW=0.85 IR_CORES=3 ROUTER_CPUS=11-13 ROUTER_THREADS=3`` on
layout 3 fed 39.40 mW over 40,000 phases (1,680 runs)::

    VDD: worst 2.35% at phase x 41.8 to 43.2, y 30, at 11.8 52.1 um (clkbuf_0__09128_); best 1.36% at phase x 60.8 to 61.7, y 32.5; spread 0.99 points; 1.55% at phase (0, 0)
    VSS: worst 2.34% at phase x 94.3 to 95.7, y 30, at 11.8 52.4 um (clkbuf_0__09128_); best 1.34% at phase x 18.3 to 19.2, y 35; spread 1.00 points; 1.53% at phase (0, 0)

Layout 2 read 2.31 / 2.29% at the same phases and 1.51 / 1.48% centred. Both rails stay under 2.4% at their worst
phase, so no hot-spot means were added beyond the grade's own from run grade-ir-1, which the flow keeps. VDD's
worst reaches 2.35% over x 41.8 to 45.7 um at y = 30 um; of those phases, x = 45 um, y = 30 um gives VSS its
highest drop (1.90%), and ``signoff/bumps-1g.toml`` puts the grid there (4 VDD and 4 VSS bumps on the die,
108 feed points each). ``make grade-bumps-check`` writes it again from the final DEF and compares, and it failed
as it should with the offset set to 0.

Sign-off's ``ir`` at that phase::

    PASS drop/VDD 2.303 % (at most 2.4), 16.1 mV at clkbuf_0__09127_ (12.528, 52.65)
    PASS drop/VSS 1.8989 % (at most 2.4), 13.3 mV at clkbuf_0__09128_ (11.826, 52.38)

The worst spot is the pair of slot gate roots of the ingress capture with the ingress hold buffers beside them, at
the west end of the macros' south edge, the spot that run grade-ir-1 left as the grade's worst. Ten worst
instances of each rail at the worst phase (``scripts/ir_worst.py``)::

    VDD
    clkbuf_0__09127_          12.5  52.6  2.30%
    hold6890                  12.6  52.6  2.30%
    hold7016                  12.3  52.6  2.30%
    clkbuf_leaf_11__09127_    11.4  52.6  2.29%
    hold6885                  11.3  52.6  2.29%
    hold6886                  11.6  52.6  2.29%
    clkbuf_0__09128_          11.8  52.1  2.29%
    hold6891                  12.9  52.6  2.28%
    rebuffer4157              11.0  52.6  2.28%
    _44505_                   11.6  52.1  2.28%
    VSS
    clkbuf_0__09128_          11.8  52.4  1.90%
    clkbuf_leaf_11__09127_    11.4  52.4  1.88%
    hold7016                  12.3  52.4  1.85%
    hold6890                  12.6  52.4  1.83%
    hold6807                  10.9  52.4  1.83%
    hold6891                  12.9  52.4  1.82%
    hold6894                  12.8  52.4  1.82%
    hold6806                  10.6  52.4  1.81%
    hold6895                  13.0  52.4  1.80%
    hold6870                  10.4  52.4  1.78%

Sign-off
--------

``taskset -c 11-13 make signoff-1g SIGNOFF_CORES=3`` (with every CPU variable of the flow set to 11-13)::

    PASS  frozen       4 of 4 items passed, 83 s
    PASS  slack        63 of 63 items passed, 862 s
    PASS  clocks       24 of 24 items passed, 1584 s
    PASS  ir           2 of 2 items passed, 1669 s
    PASS  gatesim      24 of 24 items passed, 2151 s
    PASS  drc          3 of 3 items passed, 2162 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       12 of 12 items passed, 277 s
    FAIL  record       14 of 16 items passed, 0 s
            fail excepted_endpoints: 880, recorded as 878 (within 0.02)
            fail wire_length_um: 2.989e+05, recorded as 3.1384e+05 (within 6.28e+03)
    SIGNOFF FAIL eag-1g (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

``record`` compared with the row of release 1.2's layout in ``runs/signoff.csv``; every other check passed.
Because the run failed, make stopped before the project's checks, which were then run by hand with the same
settings. Once the layout was taken, ``signoff run signoff/eag-1g.toml -j 3 --record`` on the same layout wrote
its row and gave every figure of the first run again::

    PASS  faults       12 of 12 items passed, 271 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eag-1g: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.2 (run grade-1)
     - This run
   * - Setup at SS, func and bist
     - at least 0 at 1.000 ns
     - +36.9 ps (ingress inputs)
     - +32.3 ps (``ingress_ready`` from the port-reset stage); registers +47.3 ps
   * - Setup at SS, shift
     - met at 10 ns
     - +5,091.3 ps
     - +5,077.1 ps
   * - Hold at FF
     - at least 0
     - +11.0 ps
     - +9.4 ps (a scan path into lane 7)
   * - ``ingress_ready``
     - at least +20 ps
     - +40.1 ps
     - +32.3 ps
   * - Port-register skew; clock slew
     - at most 50 ps; at most 60 ps
     - 26.0; 34.7 ps
     - 31.5; 30.8 ps
   * - Mean ``clk`` arrival at SS
     -
     - 191.5 ps
     - 201.4 ps
   * - Hold buffers
     - at most 2,823
     - 2,334
     - 1,680 (macro 599, scan 59, port 1,006, register 16)
   * - SLVT share
     - at most 35%
     - 6.55% of 33,110
     - 6.73% of 31,974
   * - Power at TT, power virus
     -
     - 40.56 mW
     - 40.12 mW (leakage 1.09 mW)
   * - Static IR, worst phase
     - at most 2.4% a rail
     - 1.79 / 1.70% centred
     - 2.30 / 1.90% at (45, 30) um; estimate 2.35 / 2.34% at each rail's worst, 1.55 / 1.53% centred
   * - Cells at synthesis
     - at most 53,778
     - 27,294
     - 26,914
   * - Sustained stall share
     - at most 10%
     - 3.07%
     - 3.07%
   * - DRC, LVS
     - as release 1.0
     - clean
     - 0 violations; LVS clean

The project's checks on the same layout::

    scan shift: 16 passed, 0 failed (clk chains of 512 to 544 flops, chain 15 of 112)
    netlist: result PASS (ingress_ready rose 260 cycles after the release)
    7 passed, 0 failed (floorplan and scan check, utilization 54.5% against the grade's bound of 56%)
    PASS SLVT share 6.73% of 31974 cells, limit 35%
    port_slack: PASS ingress_ready keeps 20 ps of setup slack in func, bist
    PASS hold buffers: 1680, at most 2823
    PASS fold: u_ingress.ready_copy_reg takes its pins from the nets of u_ingress.ready_reg$_SDFF_PP0_
    Verdict: EQUIVALENT (exit 0)
    PASS status copy, every bench run at clk 1.111 and 1.0 ns; PASS stall saturation LANES=8 at both
    hand-off views of the grade written and their SDC checked alone at SS and FF (build/handoff-1g)

What failed or was not run
--------------------------

- Sign-off judges the drop at VDD's worst phase only. VSS's own worst phase (x 94.3 to 95.7 um, y 30 um) was
  judged apart, by ``--only parasitics,power,ir`` on a scratch configuration with the grid at (95, 30) um:
  VDD 1.92%, VSS 2.28% (16 mV at ``clkbuf_0__09128_``), against the estimate's 2.34%.
- No hot-spot step was added or compared, since the estimate stayed under 2.4%; the VDD margin at the worst
  phase is 0.1 point, held by the two slot gate roots and the ingress hold buffers.
- Setup fell from +36.9 to +32.3 ps against release 1.2 and hold from +11.0 to +9.4 ps; both meet their goals.
- The layout's tree stage read ``flow/lp_cts.tcl`` with the chain check's fix of run area-repair-2 before it
  was committed, the same script as committed.
