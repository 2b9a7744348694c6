full-repair-1: the 900 MHz eight-macro part laid out anew in release 1.6's outline
===================================================================================

Release 1.6 was made as an ECO chain on release 1.3's layout, in the names of netlists synthesized before the
early read at the bank slot, so it cannot carry the repair. We laid release 1.6's function out anew with the
repair, at REVISION 6 (bits 1 and 2 on their TIEHI), in release 1.6's outline, pins and pin order, with release
1.7's flow called from ``full/full.mk`` (configuration ``eag-full``). Every layout ran at the flow's eight
threads on CPUs 4 to 7, from a clean build folder. The final layout signed off with ``--record``: **SIGNOFF
PASS, 30 passed**.

.. image:: full-repair-1_layout.png

The floorplan is ``full/floorplan.def``, cut by ``scripts/def_floorplan.py`` from release 1.6's final DEF of the
clean rebuild of commit 6d8318f (sha256 a0c272b8...875d, as run release-1.7 lists). It keeps release 1.6's outline,
rows, tracks, macros and all 660 signal pins. A first cut by ``scripts/area_floorplan.py`` at 139.05 um gave the
same pins and the same layout, but has no rows, and sign-off's ``frozen`` then read the reference's core as the
whole die::

    fail outline: 1 changes: core (was 0.0 0.0 208.575 139.05, is 1.08 1.08 207.468 137.97)

With release 1.6's rows in the reference, ``frozen`` keeps ports, pins, pin order and outline (4 of 4). The flow
makes its rows anew, and its floorplan came out byte for byte the same from either cut.

Settings
--------

Where release 1.7's settings were tuned for its lower die, we started from release 1.3's: no blockage at the
channels' south mouths, the east zone at a density of 0.35 and release 1.3's tree. That layout met every target
but the logic power on the power virus (18.306 mW against the 18.10 mW goal). We then laid out three trees,
each in a folder of its own, and measured them with sign-off's parasitics, slack, clocks and power checks:

.. list-table::
   :header-rows: 1

   * - Tree
     - Logic power (mW)
     - Clock power (mW)
     - Mean ``clk`` insertion, SS (ps)
     - Setup SS / hold FF (ps)
     - Port skew / clock slew (ps)
     - Hold buffers (scan)
   * - Release 1.3's (20 um leaves from BUFx4f)
     - 18.306
     - 4.135
     - 193.4
     - +39.4 / +11.7
     - 25.4 / 35.9
     - 1,042 (88)
   * - Release 1.7's (25 um, leaves from the SLVT BUFx2)
     - 17.984
     - 3.723
     - 197.6
     - +37.9 / +10.3
     - 32.5 / 38.4
     - 1,376 (64)
   * - 25 um, leaves from BUFx4f
     - 18.167
     - 4.004
     - 197.5
     - +42.0 / +11.3
     - 21.4 / 41.1
     - 1,356 (88)
   * - 20 um, leaves from the SLVT BUFx2 (taken)
     - 17.824
     - 3.680
     - 191.4
     - +44.8 / +11.2
     - 40.4 / 35.5
     - 1,105 (100)

The smaller leaf buffers save the power and the wider clusters cost the insertion, which for this part must stay
within release 1.6's 196.9 ps. A fifth trial, release 1.7's tree with the insertion trim aimed at 218.5 ps on
estimated wires, took 15 clock cells larger and left the ingress capture register's leaf 36 ps ahead of the
mean, with +3.1 ps of setup on ``ingress_valid`` in the router's timing, so it was not measured further. The
layout keeps release 1.3's tree with release 1.7's leaf cells (``FULL_CTS_SETTINGS``).

Layout
------

At placement the worst setup was +57.8 ps with ideal clocks, and the global route had no overflow (the tightest
area 115% at x 194, y 129 um, by the north-east macro's pins), so the flow went on to route. The tree step passed
release 1.3's chain check, with chains of 112 to 535 flops. The detailed route and the ECO's route ended with
no violation. Synthesis gave 26,796 cells (sign-off's count), 8,063 of them registers; the final layout holds 11 spare clusters and
the four tie pairs at REVISION 6, and a clean rebuild of it gave the same final DEF (sha256 6ea50d3a...f082).

IR at the bump grid's worst phase
---------------------------------

``make ir-estimate`` over one repeat of the bump grid (40,000 phases), on sign-off's power activity with
sign-off's macro adjustment of 0.79 mW, fed 34.70 mW::

    VDD: worst 1.76% at phase x 41.8 to 43.2, y 30, at 11.0 51.6 um (clkbuf_leaf_21__09185_); 1.28% at phase (0, 0)
    VSS: worst 1.71% at phase x 94.3 to 95.7, y 30, at 11.9 52.4 um (u_issue.data_weight\[11\]$_DFF_P_); 1.28% at phase (0, 0)

The VDD worst also holds from x 44.3 to 45.7 um, where VSS reads 1.50%. Both rails stay within 2.4% at every
phase, so no hot-spot means were added beyond the flow's own. ``signoff/bumps-full.toml`` feeds the grid at
x 45, y 30 um (4 VDD and 4 VSS bumps). On release 1.3's tree the same estimate read 1.94 / 1.82% at the worst
phase, and sign-off read 1.93 / 1.48% at x 45, y 30 against the estimate's 1.94 / 1.49%.

Sign-off
--------

``taskset -c 4-7 make signoff-full SIGNOFF_CORES=4`` on the final layout ended with::

    SIGNOFF FAIL eag-full (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels
    error run: runs/signoff.csv has no row for eag-full: run once with --record, and commit it

Every check but ``record`` passed, the planted faults 25 of 25 and the goals 11 of 11 among them. The recipe
stops at the sign-off command's exit, so the project's checks after it were run on the same files by ``make
full-checks`` and by hand (``scripts/port_slack.py``, ``scripts/ir_worst.py``), and all passed. Once the layout
was taken, ``signoff run signoff/eag-full.toml -j 4 --record`` on the same layout wrote its rows, with the same
figures::

    PASS  faults       25 of 25 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eag-full: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.6 (run eco3-1)
     - This layout
   * - Setup at SS, ``func`` and ``bist``; shift
     - at least +30 ps; met
     - +44.0 ps; +4,957.7 ps
     - +44.8 ps (``ingress_ready``); +5,113.5 ps
   * - Hold at FF, every mode
     - at least +7 ps
     - +11.5 ps
     - +11.2 ps
   * - ``ingress_ready``; ingress inputs setup / hold
     - at least +30 ps
     - +56.0; +45.8 / +13.1 ps
     - +44.8; +48.9 / +12.7 ps
   * - Mean ``clk`` insertion at SS
     - at most 196.9 ps
     - 196.3 ps
     - 191.4 ps
   * - Port-register skew; clock slew
     - at most 55.6 ps; at most 60 ps
     - 45.1; 33.1 ps
     - 40.4; 35.5 ps
   * - Logic power, power virus at TT; cells' leakage at SS
     - at most 18.10 mW; at most 0.30 mW
     - 18.08; 0.2876 mW
     - 17.824; 0.2817 mW
   * - Static IR drop at the bump grid's worst phase (x 45, y 30 um)
     - at most 2.4% a rail
     - 1.54 / 1.41% (centred)
     - 1.73 / 1.47% (estimate 1.76 / 1.50%; centred estimate 1.28 / 1.28%)
   * - Hold buffers (scan class)
     - at most 1,900 (593)
     - 1,176 (75)
     - 1,105 (100)
   * - SLVT share; stall share
     - at most 35%; at most 10%
     - 5.67%; 3.07%
     - 6.02% of 31,772 cells; 3.07%
   * - Chains; spares; REVISION
     - 16, at most 574 flops; release 1.1's rule; 6
     - 16; 13 clusters; 4
     - 16, 112 to 543 flops, every chain shifts; 11 clusters; 6, the tie check passes
   * - Outline, ports, pins, pin order
     - release 1.6's
     - 
     - 208.575 x 139.050 um; ``frozen`` passes against the committed floorplan
   * - DRC, LVS; ``equiv``, ``rtl``; eqcheck
     - clean
     - clean
     - 0 violations; clean; both pass; equivalent to this part's RTL

The ten worst IR instances at the worst phase lie at the west end of the band under the westmost macro, around
the issue registers and the clock tree's upper levels (VDD 1.73% at ``clkbuf_2_3__f__09128_``, x 10.7, y 52.1 um),
and for VSS by lane 3's operand gate (1.47% at ``clkbuf_0__09164_``, x 37.6, y 99.9 um).

The mutants check passed with the known survivors 23, 26 and 91.

Runs
----

All on CPUs 4 to 7, layouts at eight router threads:

- ``make full-layout`` in a clean ``build/full`` on release 1.3's tree, twice (the second after the floorplan cut
  took release 1.6's rows), with the same final DEF both times; ``make ir-estimate`` on it
  (``build/full-ir-phases-1``); ``make signoff-full`` on it (kept as ``build/signoff/eag-full-lp``): 29 passed,
  failed ``goals`` (logic power 18.306 mW) and ``record``.
- Trial trees in ``build/full-tree``, ``build/full-treeB``, ``build/full-treeC`` and ``build/full-tree2``, each
  through sign-off's parasitics, slack, clocks and power checks but the last (``build/signoff/full-tree*``).
- ``make full-layout`` in a clean ``build/full`` with the tree taken, whose final DEF equals the trial's in
  ``build/full-treeB`` byte for byte; ``make ir-estimate`` ran on the trial's DEF and its folder now stands in
  ``build/full/ir-phases``; then ``make signoff-full``, ``make full-checks`` and ``make full-early`` (early run: 5
  passed).

What failed or was not run
--------------------------

- The hand-off views of this part were not written in this run; ``make signoff-full`` now ends with ``make
  handoff-full``.
- Sign-off's configuration feeds the grid at VDD's worst phase. At VSS's (x 95 um, y 30 um) sign-off's
  parasitics, power and IR checks alone, in a scratch configuration outside the project, read VDD 1.45% and VSS
  1.63% (11.4 mV at ``clkbuf_2_3__f__09128_``, 10.7, 52.4 um).
- The port-slack, leakage and IR-report checks have no planted fault of their own in ``faults-full.toml``, since
  a fault's copy holds no sign-off run; release 1.7's faults on the committed samples cover the same scripts.
- The bench faults reuse release 1.7's fault patches with the path changed, so a change to those patches
  changes these faults too.
