release-1.4: clean rebuild of release 1.4
=========================================

``make signoff`` ran once, without a stop, on a clean clone of the release commit 21eb9d9 (tag ``v1.4``), with
an empty home folder and eight sign-off cores, from 04:25 to 06:52 (2 hours 27 minutes). It rebuilt release 1.0
from the RTL to the GDS and signed it off, ran the release 1.1 ECO on it, laid out the 1.0 GHz grade and
release 1.3, ran the release 1.4 ECO on release 1.3 and the rehearsal's flip on release 1.4, signed each off,
and ran the project's own checks and the hand-off of the five databases. It ended with exit 0.

Results
-------

The final DEF and GDS of all six layouts are byte for byte those of runs signoff-5, eco1-1, grade-1, lp-1,
eco2-1 and metal-1 (twelve sha256 sums compared). The end of each sign-off run::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       10 of 10 items passed, 103 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS eag: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  frozen       5 of 5 items passed, 108 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       14 of 14 items passed, 115 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS eag-eco1: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  frozen       4 of 4 items passed, 93 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       12 of 12 items passed, 134 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS eag-1g: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  frozen       4 of 4 items passed, 135 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       14 of 14 items passed, 232 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS eag-lp: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  frozen       7 of 7 items passed, 107 s
    PASS  goals        24 of 24 items passed, 0 s
    PASS  faults       15 of 15 items passed, 237 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS eag-eco2: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  frozen       21 of 21 items passed, 122 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       3 of 3 items passed, 16 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS eag-metal: 31 passed; not applicable: antenna, rebuilt, levels

The project's own checks on release 1.4 and the rehearsal, from the same log::

    PASS cells' leakage at the other corner: 0.2876 mW, at most 0.289 mW
    scan shift: 26 spare scan cells on no chain with SE and SI tied, skipped (spare_0_flop_0 first)
    scan shift: 16 passed, 0 failed
    netlist: PASS (1 s)
    7 passed, 0 failed
    check_tie_pairs: PASS four pairs read REVISION 2, each abutting in its gate's row; M1, V1 and M2 wiring, a free M2 access over every unused output
    PASS SLVT share 5.67% of 31606 cells, limit 35%
    port_slack: PASS ingress_ready keeps 30 ps of setup slack in func, bist, each figure within 2 ps of the reference
    PASS hold buffers: 1176, at most 1200
    PASS hold buffers of the scan class: 75, at most 593
    Verdict: EQUIVALENT (exit 0)
    check_tie_pairs: PASS four pairs read REVISION 3, each abutting in its gate's row; M1, V1 and M2 wiring, a free M2 access over every unused output
    Verdict: EQUIVALENT (exit 0)

The checks of releases 1.0 to 1.3 passed as in run release-1.3. The hand-off SDC check of release 1.4 read each
mode's SDC alone at SS and FF with no unconstrained endpoint and none bounded only by ``set_max_delay``: setup
+44.0 ps and hold +35.1 ps at SS, +171.5 and +11.5 ps at FF in ``func`` and ``bist``, and +4,959.1 / +35.1 ps
and +5,457.3 / +11.5 ps in ``shift``. The views of all five databases were written, release 1.4's in
``build/handoff-eco2`` with release 1.3's hot-spot record, since its ten worst IR instances of each rail are
those of run lp-1. The rehearsal has no views.

A clean clone of the same commit ran ``make ci`` beside the rebuild and passed in 897 s (15 minutes).

Disk
----

``make signoff`` now starts with ``make disk-check``, which found 84 GB free on the build's disk and in the
temporary folder, against its bound of 60 GB. A sampler read the disk every 20 s through the run:

.. list-table::
   :header-rows: 1

   * - Moment
     - Copies of the project
     - Their size
     - Disk used
   * - Start
     - 0
     -
     - 48.2 GB
   * - Release 1.0's mutants and faults
     - 8
     - 5.9 GB
     -
   * - Release 1.1's faults
     - 7
     - 12.7 GB (1.8 GB each)
     -
   * - The grade's faults, the peak
     - 8
     - 23.4 GB (2.9 GB each)
     - 80.8 GB
   * - Release 1.3's, release 1.4's and the rehearsal's faults
     - 6, 3, 1
     - 1.6, 0.9, 0.3 GB
     -
   * - End, build folder 22.3 GB
     - 0
     -
     - 70.5 GB

Each planted fault works in a copy of the project in the temporary folder, as many at once as sign-off has
cores. Sign-off copies the whole project while it is under 3 GB, and past that leaves out built files of over
1 MB that the run does not read. The sizes above fit that rule with the sign-off run folders left out of the
count: the project outside them grew to about 0.7 GB by release 1.0's faults, 1.8 GB by release 1.1's and
2.8 GB by the grade's, and each copy was the whole of it. By release 1.3's faults it had passed 3 GB, and its
copies shrank to 0.27 GB. The same faults run again in the finished clone, alone (``--only faults``) and in a
whole run of ``signoff/eag-1g.toml``, made copies of 0.30 GB each. We read this from the sizes and did not see
sign-off's own count.

So the copies are largest, nearly 3 GB each, when the grade's faults run early in a clean build. The rebuild of
release 1.3 ran its sign-off with 14 cores (run release-1.3), so the grade's faults took about 14 copies of some
2.9 GB, near 41 GB, on a disk that also held the development build's trial folders; once those were removed
71 GB were free. That is why the disk filled there.

The release run is kept within the disk by eight sign-off cores, which bound the copies near 24 GB, by a disk
cleared of trial folders, and by the disk check's bound of 60 GB, above the 32.6 GB that the build and the
copies took at the peak here and the 46 GB that a 22.3 GB build with eight full copies would take.
