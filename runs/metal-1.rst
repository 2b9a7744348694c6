metal-1: rehearsal of a metal-only revision change on release 1.4
==================================================================

``make metal-layout`` (``flow/metal_flip.tcl``) moved REVISION bit 0 from its TIELO to its TIEHI on the release
1.4 final database of run eco2-1, at commit 1aa3d2d, and ``signoff run signoff/eag-metal.toml --record`` signed
the result off against the RTL at REVISION 3. The database reads CONFIG[15:12] = 3 and is a test of the metal
path, not a release, so it has no hand-off views. The project's tie-pair check passed on it at REVISION 3 and
the equivalence proof against the RTL at REVISION 3 gave EQUIVALENT.

The change
----------

The stage took ``eco2_revision_0`` off ``eco2_revision_0_low/L``, put it on ``eco2_revision_0_high/H``,
destroyed that net's wires and routed it again. No cell was placed, moved, removed or resized, and the fill was
not touched. The final DEF differs from release 1.4's in these three lines of that one net::

    release 1.4   - eco2_revision_0 ( eco2_revision_0_low L ) ( eco2_15 B1 ) + USE SIGNAL
                    + ROUTED M2 ( 102195 6327 ) ( 102681 * )
                    NEW M1 ( 102195 6327 ) VIA12 ;
    rehearsal     - eco2_revision_0 ( eco2_15 B1 ) ( eco2_revision_0_high H ) + USE SIGNAL
                    + ROUTED M2 ( 102357 6327 ) ( 102681 * )
                    NEW M1 ( 102357 6327 ) VIA12 ;

The V1 moved 0.162 um east, from the TIELO's output to the TIEHI's on the same M2 track (y = 6.327 um), and the
M2 stub over the TIELO was cut back. The V1 on the gate's B1 pin and the rest of the M2 stayed. In the netlist
the two tie cells swap their connection, and nothing else changes::

    < TIEHIx1_ASAP7_75t_R eco2_revision_0_high ();
    < TIELOx1_ASAP7_75t_R eco2_revision_0_low (.L(eco2_revision_0));
    > TIEHIx1_ASAP7_75t_R eco2_revision_0_high (.H(eco2_revision_0));
    > TIELOx1_ASAP7_75t_R eco2_revision_0_low ();

``runs/metal-1_bit0_before.png`` and ``runs/metal-1_bit0_after.png`` show the pair and its gate with M1, V1 and
M2 (``scripts/layout_picture.tcl`` with ``LAYOUT_AREA`` and ``LAYOUT_LAYERS``).

A first version of the stage limited the detailed router to M2. It stopped in pin access, because the macro
and port pins lie on M4 and above, and global routing limited to M2 stopped with no vertical layer (the
messages are in the tools notes). The stage therefore routes the one net with the layers unchanged, and
``frozen`` shows where the wires changed.

Sign-off
--------

``frozen`` against the release 1.4 layout passed all 21 items with 0 changes each: ``base_layers``, ``ports``,
``pins``, ``pin_order``, ``outline``, ``clock_tree``, and under ``layers`` each of V2, M3, V3, M4, V4, M5, V5,
M6, V6, M7, V7, M8, V8, M9 and V9.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - ``cells_added``
     - 1 (``eco2_revision_0_high``, which gained its connection)
     - at most 1
   * - ``cells_removed``
     - 1 (``eco2_revision_0_low``, which lost it)
     - at most 1
   * - ``cells_resized``, ``cells_moved``
     - 0, 0
     - 0, 0
   * - ``nets_rerouted``
     - 1 (``eco2_revision_0``)
     - at most 10

The cells' names come from the two netlists that ``frozen`` compared, which differ only in the two lines above.
``equiv`` and ``rtl`` passed against the RTL at REVISION 3, and timing, DRC and LVS passed with release 1.4's
figures: setup +44.0 ps in ``func`` and ``bist``, hold +11.5 ps, the new read paths +5,342.1 ps of setup at SS
and +34.7 ps of hold at FF.

The tie-pair check at REVISION 3 found bit 0 on its TIEHI and an M2 access over the now open TIELO output: the
bit net's M2 starts 0.139 um east of that pin on the same track, and the span between is free. Three planted
faults on this layout (the TIELO removed, its access covered by another net's M2, and release 1.4's DEF in place
of the flipped one) each make the check fail.
