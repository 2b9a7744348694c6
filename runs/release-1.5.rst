release-1.5: clean rebuild of release 1.5
=========================================

``make signoff`` ran once, without a stop, on a clean clone of the release commit a097abf (tag ``v1.5``), with
an empty home folder and ten sign-off cores, from 10:52 to 14:04 (3 hours 12 minutes). It rebuilt release 1.0 from the
RTL to the GDS and signed it off, ran the release 1.1 ECO on it, laid out the 1.0 GHz grade and release 1.3, ran
the release 1.4 ECO on release 1.3 and the rehearsal's flip on release 1.4, laid out the four-macro derivative,
signed each off, and ran the project's own checks and the hand-off of the six databases. It ended with exit
0.

Results
-------

The final DEF and GDS of all seven layouts are byte for byte those of runs signoff-5, eco1-1, grade-1, lp-1,
eco2-1, metal-1 and w256-1 (fourteen sha256 sums compared). The end of each sign-off run::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       10 of 10 items passed, 91 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS eag: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       14 of 14 items passed, 112 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS eag-eco1: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       12 of 12 items passed, 134 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS eag-1g: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       14 of 14 items passed, 235 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS eag-lp: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  goals        24 of 24 items passed, 0 s
    PASS  faults       15 of 15 items passed, 216 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS eag-eco2: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       3 of 3 items passed, 15 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS eag-metal: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       28 of 28 items passed, 1397 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS eag-w256: 31 passed; not applicable: antenna, rebuilt, levels

The project's own checks on release 1.5, from the same log::

    w256-floorplan-cut: PASS w256/floorplan.def is the cut of build/eco2/results/eco2_final.def
    #access points         = 2092
    w256-grid-check: PASS every pin has access and the empty grid is clean
    PASS cells' leakage at the other corner: 0.2321 mW, at most 0.3 mW
    scan shift: 16 passed, 0 failed, every chain at most 574 cells long
    rtl: PASS (0 s)
    netlist: PASS (1 s)
    PASS rows: no row within 0.5 x 1.08 um of a macro, a row across each of the 2 channels at all 311 row positions of the macro band
    PASS pin strips: no M4 power shape and no spare cell within 4.0 um of the 4 pin edges
    PASS scan chains: 16 chains (15 on clk, 1 on pclk), 112 to 539 flops (at most 574), 7999 scan flops in all, 24 tied spare scan flops skipped
    11 passed, 0 failed
    check_tie_pairs: PASS four pairs read REVISION 8, each abutting in its gate's row; M1, V1 and M2 wiring, a free M2 access over every unused output
    PASS SLVT share 3.86% of 31280 cells, limit 35%
    port_slack: PASS ingress_ready keeps 30 ps of setup slack in func, bist
    bus_power: read bus, 1024 drivers, 0.139 mW of switching power
    bus_power: write bus, 1024 drivers, 0.082 mW of switching power
    PASS hold buffers: 877, at most 1900
    PASS hold buffers of the scan class: 62, at most 593
    Verdict: EQUIVALENT (exit 0)

The checks of releases 1.0 to 1.4 and the rehearsal passed as in run release-1.4, and the status-copy run passed
all twelve bench runs on release 1.5's RTL. The hand-off SDC check of release 1.5 read each mode's SDC alone with
no unconstrained endpoint: in ``func`` setup +42.6 ps and hold +35.3 ps at SS, +165.2 and +11.2 ps at FF. The views of all six databases
were written, release 1.5's in ``build/handoff-w256`` with its hot-spot record (run w256-ir-1). The rehearsal has
no views.

Disk
----

``make disk-check`` found 93 GB free on the build's disk and in the temporary folder, against its bound of
60 GB. A sampler read the free space every two minutes: 94 GB at the start, 71 GB at 11:42 during the grade's
faults, its least, 65 GB, at 13:26 during release 1.5's sign-off, and 67 GB at 14:02, its last reading, with every build
folder at its full size. Ten sign-off cores kept the planted faults' copies within the disk.
