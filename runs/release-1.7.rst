release-1.7: clean rebuild of release 1.7
=========================================

``make signoff SIGNOFF_CORES=10`` ran once, without a stop, on a clean clone of the release commit 6d8318f (tag
``v1.7``) beside the shared folder of limits, with an empty home folder, from 08:25 to 13:59 (5 hours 34 minutes). It rebuilt
release 1.0 from the RTL to the GDS and signed it off, ran the release 1.1 ECO on it, laid out the 1.0 GHz grade
and release 1.3, ran the release 1.4 ECO on release 1.3 and the rehearsal's flip on release 1.4, laid out the
four-macro derivative, ran release 1.6's metal stages on release 1.4, laid out release 1.7, signed each off, and
ran the project's own checks and the hand-off of the eight databases. It ended with exit 0. A first start of
the same command in a clone outside the project's folder was stopped after 26 minutes, because sign-off's
``lock`` found no shared limits there and was not applicable.

Results
-------

Every sign-off figure that runs signoff-5, eco1-1, grade-1, lp-1, eco2-1, metal-1, w256-1, eco3-1 and area-1
recorded (``runs/signoff.csv``, 14 to 17 figures a database: wire length, cell and die area, slacks, power,
cells at synthesis and more) came out the same, to the recorded digits. Release 1.7's final DEF has the sha256
that its work-tree build had in run area-1 (beginning ``9abfe8fb``). The work-tree databases of the earlier runs
were no longer on the machine, so the other layouts were compared by their figures alone. The sha256 of each
final DEF, for the next rebuild to compare::

    build/backend/results/7_final.def        6b809a90a5442241893066edd9c373436394004ff06690308d763dfa7e4d92cd
    build/eco1/results/eco1_final.def        9052da20f6a7a1d0f7d56ee4dcda54115bc8f3cbd402fa25e122cf30c3f0d3c9
    build/grade/backend/results/7_final.def  5ba5ab4a265fadcfa884259ed02779b7c12ef6be0424bd25aa711909292d1d94
    build/lp/backend/results/7_final.def     b73f663d8cd7716152333492ba7dc51afb8267949dd9a606f91f5d3193f39734
    build/eco2/results/eco2_final.def        35410e47d8233a29273b469d06648f1ae6e7fe75c1df0f07cbc575a92b195c39
    build/metal/results/metal_final.def      edd4fb424185a4f91542a0395cfef80208690d4d184e04388e46c31f68d264ff
    build/w256/backend/results/7_final.def   3d4eb3c7bb228e4f112d4e8899587b93947e2dd904575fcfe690274aef1195bc
    build/eco3/results/eco3_final.def        a0c272b8d7aa33f53db776ca525567e67ed12f4f2cc344835af0a92d42ec875d
    build/area/backend/results/7_final.def   9abfe8fba317aeb9ef892a92568b08bd1e4da637c5a672270f9b98e7c6ea8a1c

The end of each sign-off run::

    PASS  faults       10 of 10 items passed, 90 s
    SIGNOFF PASS eag: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  faults       14 of 14 items passed, 178 s
    SIGNOFF PASS eag-eco1: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  faults       12 of 12 items passed, 151 s
    SIGNOFF PASS eag-1g: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  faults       14 of 14 items passed, 294 s
    SIGNOFF PASS eag-lp: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  faults       15 of 15 items passed, 308 s
    SIGNOFF PASS eag-eco2: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  faults       3 of 3 items passed, 15 s
    SIGNOFF PASS eag-metal: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  faults       28 of 28 items passed, 1767 s
    SIGNOFF PASS eag-w256: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  faults       9 of 9 items passed, 336 s
    SIGNOFF PASS eag-eco3: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  faults       28 of 28 items passed, 1639 s
    SIGNOFF PASS eag-area: 31 passed; not applicable: antenna, rebuilt, levels

The project's own checks on release 1.7, from the same log::

    scan shift: 16 passed, 0 failed, every chain at most 574 cells long
    rtl: PASS (0 s)
    netlist: PASS (1 s)
    PASS outline: die 208.575 x 110.970 um (23,146 um2), planned 208.575 x 110.970 um
    PASS spare clusters: 6 clusters, each with release 1.1's cells and a tie cell
    PASS scan chains: 16 chains (15 on clk, 1 on pclk), 112 to 545 flops (at most 574), 8051 scan flops in all, 12 tied spare scan flops skipped
    check_tie_pairs: PASS four pairs read REVISION 5, each abutting in its gate's row; M1, V1 and M2 wiring, a free M2 access over every unused output
    PASS SLVT share 5.52% of 31399 cells, limit 35%
    port_slack: PASS ingress_ready keeps 30 ps of setup slack in func, bist
    PASS hold buffers: 1169, at most 1900
    PASS hold buffers of the scan class: 88, at most 593
    Verdict: EQUIVALENT (exit 0)

The status copy check passed in all twelve bench runs. The hand-off SDC check of release 1.7 read each mode's
SDC alone with no unconstrained endpoint (func: setup +38.0 ps and hold +39.4 ps at SS, +162.0 and +10.5 ps at
FF).

The checks of releases 1.0 to 1.6 and the rehearsal passed as in run release-1.6, among them release 1.6's metal
check (only the mapping's 17 nets changed, below the frozen layers) and its new paths (+102.2 ps of setup at
SS, +134.8 ps of hold at FF). The views of all eight databases were written, release 1.7's in
``build/handoff-area``. The rehearsal has no views.

Disk
----

The disk check found 118 GB free at the start. A sampler, started at 10:47, read the free space every two
minutes: its least was 73, at 13:14, during release 1.7's layout and sign-off GB.

Not run
-------

``make ci`` was not run on a clean clone of this commit; the same session's clean clone of the later commit
a1e3de4 passed it.
