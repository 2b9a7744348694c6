eco1-1: the release 1.1 ECO on the release 1.0 database
========================================================

The stall count (STALL_CYCLES) and CONFIG REVISION were added as a functional ECO on the release 1.0 final
database, with every start cell in its place. The ECO stages ran from ``make eco-layout`` on the database that
``make`` rebuilds for release 1.0, and ``signoff run signoff/eag-eco1.toml`` judged the result. The first whole
run passed every check except ``faults``, whose ingress-window fault could not run, and ``record``, which had no
row for ``eag-eco1`` yet (see below). With the fault mended, the recording run on the same layout gave::

    PASS  faults       14 of 14 items passed, 248 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_sustained_stall_pct=3.07 synth_cells=26889 die_area_um2=29002 core_area_um2=28252
    cell_area_um2=5318.8 wire_length_um=3.1429e+05 power_mw=36.717 period_ns=1.111 setup_slack_ns=0.038423
    hold_slack_ns=0.008811 timed_endpoints=52919 exceptions=17 excepted_endpoints=872 max_delays_ns=11.111
    SIGNOFF PASS eag-eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The project's own checks passed on the same layout: scan shift through all 16 chains, the four-state reset run,
the floorplan and scan check, the SLVT share, the ingress window (``scripts/port_slack.py``), the equivalence of
the ECO netlist with the changed RTL (``make equivalence-eco1``) and the hand-off SDC check in all six sessions.
Figures are from this run unless a row names release 1.0, whose figures are those of run signoff-5.

Netlist patch
-------------

The patch logic (``eco/patch_logic.v``) is written against the registers and ports of release 1.0. Every input
is a register's QN pin, a port buffer's output or the core reset, so the patch relies on no internal net of the
start netlist. It was synthesized alone and written into ``eco/netlist.patch`` by ``scripts/eco_patch.py``.

.. list-table::
   :header-rows: 1

   * - Function
     - Registers
     - Gates
   * - Stall sample beside the ingress pins (``u_ingress.stall_reg``)
     - 1
     - 1
   * - Stall count: incrementer, saturation, clear and reset
     - 24
     - 88
   * - Core status word, bits 40 to 63, with the load of bits 0 to 39
     - 24
     - 28
   * - APB status copy, bits 33 to 56, with the load of bits 0 to 32
     - 24
     - 30
   * - Read arm into ``u_apb.read_reg[23:0]``, REVISION, and the error mask at 0x018
     - 0
     - 36
   * - Inverters of register outputs shared by two of the above
     - 0
     - 68
   * - Total (25 start pins moved: 24 read data and the error)
     - 73
     - 251

The ECO then added 130 spare cells (13 clusters of two scan flops, NAND2, NOR2, two inverters, AO22, two
buffers and a tie cell), and its repair stage 12 hold buffers and one slew buffer on the new paths: 467 cells in
all.

Frozen and goals
----------------

``frozen`` ran against the release 1.0 final DEF, keeping ports, placement, pins, pin order and outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - cells_added
     - 467
     - at most 700
   * - cells_removed
     - 0
     - 0
   * - cells_resized
     - 0
     - at most 40
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 439
     - at most 2,000

The configuration also holds the timing targets as goals on sign-off's figures: setup slack at SS of at least
+30 ps in func and in bist, hold met, port-register skew within 55.6 ps and clock slew within 60 ps. A later
whole run with these goals on the same layout gave ``PASS goals 13 of 13`` and ``SIGNOFF PASS eag-eco1: 31
passed``. The ``ingress_ready`` target has no sign-off figure and is checked by ``scripts/port_slack.py``.

Of the 383,923 fill cells, 2,313 lay under new cells and were dropped; the rest went back to their sites under
their own names, and the gaps beside the new cells took new fill.

Where the new cells went
------------------------

``runs/eco1-1_layout.png`` shows the new cells highlighted and the spare clusters in a second colour. The stall
sample and its AND gate sit at the west edge beside ``u_ingress.ready_reg`` (x 9.5 um, y 42.9 um). The count
and the core status bits lie in the free rows north of the link logic, under the macros at x 87 to 104 um,
about 30 um from the link registers, since the nearer rows are full (the legalizer moved 222 cells up to 12.5 um
from their targets). The APB copy and the read arm lie by the APB registers at the south edge.

The 73 new registers hang on ten existing leaves: 24 on the two ``pclk`` leaves, 48 on six ``clk`` leaves around
the count, and the stall sample on ``clknet_leaf_35_clk``. A leaf takes at most 30% more registers (at least
three), and the ready register's leaf takes none. The count and status bits were stitched as one group into the
``clk`` chain after ``u_control.bist_stopping``, the APB bits into the ``pclk`` chain, and the stall sample after
``u_ingress.count[0]``. The longest chain grew from 526 to 574 flops and the ``pclk`` chain from 88 to 112.

Timing by mode
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup WNS at SS, func and bist
     - +44.3 ps
     - +38.4 ps
   * - Setup WNS at SS, shift (10 ns)
     - +5396.7 ps
     - +5312.1 ps
   * - Setup TNS at SS, every mode
     - 0
     - 0
   * - Hold WNS at FF, every mode
     - +8.7 ps
     - +8.8 ps
   * - Hold TNS at FF, every mode
     - 0
     - 0
   * - ``ingress_ready`` setup at SS
     - +48.5 ps
     - +38.4 ps
   * - Ingress inputs, setup at SS / hold at FF
     - +74.7 / +13.3 ps
     - +75.0 / +13.4 ps
   * - Port-register skew
     - 29.0 ps
     - 29.1 ps
   * - Clock skew / slew / insertion
     - 92.9 ps / 41.8 ps / 195.0 ps
     - 93.0 ps / 41.8 ps / 197.4 ps

The worst path of func and bist is now ``ingress_ready``, from ``u_ingress.ready_reg``, at +38.4 ps. In release
1.0 the worst path to that port (+48.5 ps) started at the port's reset synchronizer. The stall sample's AND gate
is the one new load on the ready register's output (2.8 fF on three pins, 74.5 ps from the clock pin at SS).
The target of +30 ps holds; ``scripts/port_slack.py`` checks it on each run.
The next nine paths are the lanes' align-to-add paths of release 1.0 (+44.5 to +50.9 ps). The new paths have
room: the stall sample's data path +169.5 ps at SS, the count +225 ps, the worst new hold +11.9 ps (a scan input
of the count).

Hold buffers, IR and SLVT
-------------------------

.. list-table::
   :header-rows: 1

   * - Class (``scripts/hold_classes.py``)
     - Release 1.0
     - Release 1.1
   * - macro
     - 418
     - 418
   * - scan
     - 1,176
     - 1,186
   * - port
     - 1,211
     - 1,211
   * - register
     - 6
     - 8
   * - all
     - 2,811
     - 2,823

- IR: the worst instance of each rail is the same as in release 1.0. VDD 11.2 mV (1.60%) at
  ``clkbuf_0__09110_``, VSS 10.7 mV (1.52%) at ``clkbuf_0__09065_``, against 2.4%. These rest on the SRAM's
  power model and are estimates. Power 36.7 mW against 36.6.
- SLVT share 7.02% of 32,775 cells (7.12% of 32,308 in release 1.0): every new cell is RVT.
- Scan shift passed through all 16 chains, the four-state reset run passed on the ECO netlist and the patched
  RTL, and the floorplan and scan check passed with 26 tied spare flops skipped.

Bench
-----

The patched bench adds ``+test=stall_count`` (twelve runs, 15.2 s together). Coverage of the patched RTL is 99.27%
of lines and 99.33% of branches; 28 of 30 mutants and 18 of 20 in control logic were caught. Three survivors are
those of release 1.0 (run mutants-1). The fourth, new, inverts the load condition of the APB status copy, which
then follows the core's word every ``pclk`` cycle instead of after each toggle; since the core holds the word
between toggles, the copy shows the same values, only earlier, and the specification bounds only the latest time
(8 ``pclk`` cycles), so no test at the ports sees it. The first mutant run also left the read data's bit 19 stuck
at 0 uncaught; a long refusal read at 0x055555 and 0x0AAAAA now catches it. Saturation at 0xFFFFFF takes 16.8
million refused cycles (73 s), beyond the bench's 40 s, so it runs only at four lanes in ``make eco-lanes4``,
which also runs ``stall_count`` and ``sustained`` there (STALL_CYCLES 32,766 for 32,768 beats, a 49.998% share).
Bits 20 to 23 of the count and of its read path are therefore reached by that run alone.

What failed on the way
----------------------

- The first patch sampled ``ingress_valid & ready`` instead of ``ingress_valid & ~ready``: the QN pin was
  inverted twice. Sign-off's ``equiv`` and ``rtl`` failed on ``u_ingress.stall_reg`` alone, and the bench, which
  runs on the RTL, passed. The patch logic was corrected.
- The first clock rule took any net with a clock pin as a leaf, so the stall sample went on a net that feeds
  clock gates, 68 ps of insertion against about 195. A leaf is now a net that drives register clocks alone.
- Without a limit, all 48 count and status registers went on one leaf (25 registers before), whose delay rose
  by 13 ps and left a hold path of +0.5 ps in the router's timing. The 30% limit spread them over six leaves.
- A new load first joined the copy of its net whose driver was nearest, which for ``scan_en`` meant long wires
  and -152 ps on scan enable pins in the router's own constraints (scan_en free). The copy with the nearest pin
  is taken now.
- The first bench patch passed ``LANES`` to the design, which the bench may not do; ``design`` failed and the
  gate-level, power and mutant runs could not build the bench. The four-lane run now builds its own copy.
- Two faults failed: ``lane_forward_late`` patched the frozen RTL, which the release 1.1 bench does not read,
  and the ingress-window fault read this run's own folder, which a run empties first. The first now patches the
  patched copy; the second reads a sample of the run's timing rows in ``tests/faults/ready_sample``.
