release-1.2: clean rebuild of release 1.2
=========================================

``make signoff`` ran on a clean clone of the release commit 8f4e789 (tag ``v1.2``), with an empty home folder, in
67 minutes on the machine's 15 cores. It rebuilt release 1.0 from the RTL to the GDS and signed it off, ran the
release 1.1 ECO on that database and signed it off, laid out the 1.0 GHz grade from the release 1.1 sources and
signed it off with ``signoff/eag-1g.toml``, and ran the project's own checks and the hand-off of all three. The
final DEF and GDS of release 1.0, of release 1.1 and of the grade are byte for byte those of runs signoff-5,
eco1-1 and grade-1. A clean clone's ``make ci`` passed in 13 minutes, with three sign-off cores and four for the
flow beside the first rebuild.

The first clean rebuild, of commit 3c9c314, stopped at the first sign-off on ``record``::

    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 682, recorded as 678 (within 0.02)

Since the resets and ``bist_enable`` take an input delay in shift mode, four more endpoints of each 900 MHz layout
carry an exception. Both layouts were signed off again with ``--record``, which changed that figure alone
(678 to 682, 872 to 876), and the rebuild above is of the commit that holds those rows.

Last lines of the three sign-off runs::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS eag: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  frozen       5 of 5 items passed, 116 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       14 of 14 items passed, 108 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS eag-eco1: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  frozen       4 of 4 items passed, 90 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       12 of 12 items passed, 129 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS eag-1g: 31 passed; not applicable: antenna, rebuilt, levels

The project's own checks on the grade, from the same log::

    grade-floorplan-cut: PASS grade/floorplan.def is the cut of build/eco1/results/eco1_final.def
    scan shift: 16 passed, 0 failed
    netlist: PASS (1 s)
    7 passed, 0 failed
    PASS SLVT share 6.55% of 33110 cells, limit 35%
    port_slack: PASS ingress_ready keeps 20 ps of setup slack in func, bist
    PASS hold buffers: 2334, at most 2823
    PASS fold: u_ingress.ready_copy_reg takes its pins from the nets of u_ingress.ready_reg$_SDFF_PP0_: D _28216_, SE scan_en, CLK clk
    Verdict: EQUIVALENT (exit 0)
    PASS status copy +test=stall_count clk 1.0 ns   (and the other 23 runs at 1.111 and 1.0 ns)
    PASS stall saturation LANES=8 clk 1.0 ns         (and at 1.111 ns)

The hand-off SDC check of each release, six sessions each, every one with no unconstrained endpoint and none bounded
only by ``set_max_delay``:

.. list-table::
   :header-rows: 1

   * - Release
     - func and bist, setup / hold at SS and FF
     - shift, setup / hold at SS and FF
   * - 1.0
     - +44.3 / +36.2 ps, +162.5 / +8.7 ps
     - +5212.7 / +36.2 ps, +5574.5 / +8.7 ps
   * - 1.1
     - +38.4 / +36.0 ps, +161.1 / +8.8 ps
     - +5037.4 / +36.0 ps, +5507.5 / +8.8 ps
   * - 1.2 grade
     - +37.8 / +34.0 ps, +140.5 / +11.0 ps
     - +5092.2 / +34.0 ps, +5511.4 / +11.0 ps

Sign-off's shift setup is now +5212.3 ps for release 1.0 and +5037.5 ps for release 1.1 (+5396.7 and +5312.1 ps in
runs signoff-5 and eco1-1), since the paths from the resets are timed from their input delay; every other figure
of both equals theirs. The views were written to ``build/handoff``, ``build/handoff-eco1`` and ``build/handoff-1g``,
each with a manifest naming the release commit.
