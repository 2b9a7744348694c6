release-1.1: clean rebuild of release 1.1
=========================================

``make signoff`` ran on a clean clone of the release commit de1205f (tag ``v1.1``), with an empty home folder, in
41 minutes on the machine's 15 cores. It rebuilt release 1.0 from the RTL to the GDS and signed it off, ran the
release 1.1 ECO on that database, signed the ECO layout off with ``signoff/eag-eco1.toml``, and ran the project's
own checks and the hand-off of both releases. The final DEF of release 1.0 and the final DEF and GDS of release
1.1 are byte for byte those of runs signoff-5 and eco1-1, and every figure equals theirs. ``make ci`` passed in
another clean clone of the same commit in 8 minutes.

An earlier clean rebuild of commit 1f94f36, which lacked only the timing goals of ``signoff/eag-eco1.toml``, gave
the same verdicts and files in 42 minutes (``PASS goals 8 of 8``), and ``make ci`` passed on it in 10 minutes.

Last lines of the two sign-off runs::

    PASS  faults       10 of 10 items passed, 124 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS eag: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  frozen       5 of 5 items passed
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       14 of 14 items passed
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS eag-eco1: 31 passed; not applicable: antenna, rebuilt, levels

The project's own checks on the release 1.1 layout, from the same log::

    scan shift: PASS
    netlist: PASS
    7 passed, 0 failed
    PASS SLVT share 7.02% of 32775 cells, limit 35%
    port_slack: PASS ingress_ready keeps 30 ps of setup slack in func, bist
    Verdict: EQUIVALENT (exit 0)
    PASS shift SS: setup +5312.1 ps (TNS 0.0), hold +36.0 ps (TNS 0.0), 0 unconstrained endpoints and 3 bounded
    by set_max_delay only

The release 1.0 hand-off was written to ``build/handoff`` and the release 1.1 hand-off to ``build/handoff-eco1``,
each with six of six SDC sessions passing and a manifest naming the release commit.
