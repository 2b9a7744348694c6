release-1.6: clean rebuild of release 1.6
=========================================

``make signoff SIGNOFF_CORES=12`` ran once, without a stop, on a clean clone of the release commit 5483e9e (tag
``v1.6``), with an empty home folder, from 17:17 to 20:31 (3 hours 14 minutes). It rebuilt release 1.0 from the
RTL to the GDS and signed it off, ran the release 1.1 ECO on it, laid out the 1.0 GHz grade and release 1.3, ran
the release 1.4 ECO on release 1.3 and the rehearsal's flip on release 1.4, laid out the four-macro derivative,
ran release 1.6's metal stages on release 1.4, signed each off, and ran the project's own checks and the hand-off
of the seven databases. It ended with exit 0.

Results
-------

All eight layouts came out byte for byte as built in the work tree for runs signoff-5, eco1-1, grade-1, lp-1,
eco2-1, metal-1, w256-1 and eco3-1. We compared the sha256 sums of the final DEF and GDS of releases 1.0, 1.3, 1.4
and 1.6 and the rehearsal, and of the GDS of releases 1.1, 1.2 and 1.5, whose work-tree DEFs had been deleted
(thirteen sums). The end of each sign-off run::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       10 of 10 items passed, 99 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS eag: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  faults       14 of 14 items passed, 126 s
    SIGNOFF PASS eag-eco1: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  faults       12 of 12 items passed, 144 s
    SIGNOFF PASS eag-1g: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  faults       14 of 14 items passed, 210 s
    SIGNOFF PASS eag-lp: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  faults       15 of 15 items passed, 204 s
    SIGNOFF PASS eag-eco2: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  faults       3 of 3 items passed, 14 s
    SIGNOFF PASS eag-metal: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  faults       28 of 28 items passed, 1370 s
    SIGNOFF PASS eag-w256: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  goals        25 of 25 items passed, 0 s
    PASS  faults       9 of 9 items passed, 222 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS eag-eco3: 31 passed; not applicable: antenna, rebuilt, levels

The project's own checks on release 1.6, from the same log::

    scan shift: 16 passed, 0 failed
    rtl: PASS (0 s)
    netlist: PASS (1 s)
    PASS scan chains: 16 chains (15 on clk, 1 on pclk), 112 to 537 flops, 8051 scan flops in all, 26 tied spare scan flops skipped
    check_tie_pairs: PASS four pairs read REVISION 4, each abutting in its gate's row; M1, V1 and M2 wiring, a free M2 access over every unused output
    check_metal_change: PASS only the mapping's nets changed, below the frozen layers, and no cell or port
    new paths: PASS every path through the wired spares keeps +100 ps of setup at SS and +10 ps of hold at FF
    PASS SLVT share 5.67% of 31606 cells, limit 35%
    port_slack: PASS ingress_ready keeps 30 ps of setup slack in func, bist, each figure within 1 ps of the reference
    PASS hold buffers: 1176, at most 1176
    PASS hold buffers of the scan class: 75, at most 593
    Verdict: EQUIVALENT (exit 0)     (the patched netlist, before routing)
    Verdict: EQUIVALENT (exit 0)     (the final netlist)

The checks of releases 1.0 to 1.5 and the rehearsal passed as in run release-1.5. The hand-off SDC check of
release 1.6 read each mode's SDC alone with no unconstrained endpoint (``func``: setup +44.0 ps and hold +35.1 ps
at SS, +171.2 and +11.5 ps at FF). The views of all seven databases were written, release 1.6's in
``build/handoff-eco3`` with the hot-spot record of run lp-ir-1. The rehearsal has no views.

Disk
----

A sampler read the free space every two minutes: 93 GB at the start, its least, 61 GB, at 18:03 during the
grade's planted faults, and 78 GB near the end. Twelve sign-off cores kept the faults' copies within the disk.

Not run
-------

``make ci`` was not run on a clean clone of this commit; its release 1.6 part, the bench (``make eco3-bench``),
passed on a clean clone of the same commit.
