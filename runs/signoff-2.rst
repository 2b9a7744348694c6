signoff-2: clean rebuild
========================

``make signoff`` in a fresh clone of commit 2de4f1d, with an empty home folder: synthesis, floorplan, grid,
placement, clock tree, routing, ECO, finish and GDS, then the whole sign-off run, the scan shift and reset runs,
the SLVT share, the IR instance list and the hand-off views. It took about 21 minutes. Every stage's output was
byte for byte the one of signoff-1 (the synthesized netlist, the placed, tree and ECO databases were compared by
their hashes).

Last lines of the sign-off run::

    PASS  ir           2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed
    SIGNOFF PASS eag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks on the same layout::

    scan shift: 16 passed, 0 failed
    rtl: result PASS
    netlist: result PASS
    PASS SLVT share 7.70% of 33038 cells, limit 35%

The hand-off views (GDS, LEF, Liberty and SPEF for SS and FF, the netlist, one SDC per mode) were written to
``build/handoff``. The views were read back only by the tools that wrote them; no chip-level run used them.
