Design review
=============

The plan was reviewed against the requirements alone before the RTL was written, in three passes: ordinary
operation; limits, errors and mode changes; and the budgets. A later review of the plan added R-1 and R-2, and
the findings from the signed-off layout of run signoff-4 are R-3 to R-5. Each row gives the failing case, its
severity, the fix now in the design, and the test or run that covers it. Bench runs are named by their plusargs.
The reviews of the release 1.1 ECO, the release 1.2 speed grade, the release 1.3 power recovery, the release 1.4
revision in metal, the release 1.5 derivative, the release 1.6 metal-only change, the release 1.7 smaller
outline and the early read at the bank slot are in their own tables below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Two edges to one node with an idle cycle between them. A forward history that shifts only on valid sums
       has not moved in the bubble, so row 2 adds onto row 1's sum.
     - Serious
     - The lane history shifts every cycle, takes an empty entry in a bubble and is never gated.
     - ``+test=hazards``; the Murphi ordering model with idle cycles
   * - DR-2
     - ``ingress_ready`` must leave its register inside 389 ps counted from the clock pin; insertion of a stock
       tree (260 to 300 ps) leaves no room.
     - Serious
     - Ready register and an SLVT port buffer at the west pins, ungated, its reset gate on a synchronizer of its
       own, and a low-insertion tree. Insertion came to 214 ps at that register, so no early tap was needed.
     - The ``ingress_ready`` path in runs place-1, place-2 and route-1 (+31.7 ps in sign-off)
   * - DR-3
     - The macro Liberty charges both clock edges whatever the access (2.55 mW idle), against 0.3 mW in the IR
       model.
     - Serious
     - The SRAM wrapper gates the macro clock on the access; sign-off adds the remainder per macro (0.79 mW).
     - The power run's instance report for the eight macros, run ir-1
   * - DR-4
     - A beat taken in the cycle the core reset falls is lost, because the ready register resets only at the next
       edge. The same holds for ``pready`` at an APB reset.
     - Serious
     - ``ingress_ready``, ``egress_valid`` and ``pready`` are ANDed with their domain's released reset.
     - ``+test=core_reset``, ``+test=apb_reset``, ``+test=reset_min``
   * - DR-5
     - 2^127 x 2.0 overflows FP32 and 2^-63 x -2^-64 falls below its range, so a fused add and a multiply then add
       differ.
     - Serious
     - The multiply gives an FP32 value (infinity with the overflow flag above range, signed zero below); the add
       rounds once.
     - ``+test=cases`` with the worked cases in tests/cases
   * - DR-6
     - A reset of one domain left the two copies of a control disagreeing.
     - Serious
     - The APB register is the only copy; the whole control word is resent after either reset; writes during a
       core reset complete locally.
     - ``+test=core_reset``, ``+test=apb_reset``, ``+test=reset_min``
   * - DR-7
     - A clear that starts in the cycle a beat is taken meets that beat's read and write.
     - Serious
     - Issue itself is held while the clear, the drain or the memory test owns the banks; the beat waits in the
       input buffer.
     - ``+test=clear``
   * - DR-8
     - ``bist_enable`` rising during a drain returns March data under valid labels, or the drain never ends.
     - Serious
     - A started drain finishes first; an open pass is abandoned with a sticky flag; a fall during the test stops
       at the end of an element, then the clear runs.
     - ``+test=bist_drain``, ``+test=bist_pass``
   * - DR-9
     - The forward select named five sources with two bits.
     - Minor
     - Three bits.
     - ``+test=hazards``
   * - DR-10
     - With rows out of order, a beat at distance 7 that stalls once can land on another beat's write slot.
     - Minor
     - The bank slot check is repeated in every stall cycle.
     - ``+test=hazards``; the Murphi ordering model
   * - DR-11
     - Clock-gated ``ce_in`` and ``we_in`` registers would hold an access for ever.
     - Minor
     - Those port registers are never gated.
     - The power run's macro access count
   * - DR-12
     - At ``LANES`` = 4 the stall figure read 51%.
     - Minor
     - The figure is scaled by ``LANES``/8, read from CONFIG.
     - ``+test=sustained``
   * - DR-13
     - Lane counts of 5 to 7 were thought to contradict "accepted 4 to 8".
     - Minor
     - None needed: without a write mask such counts give the throughput of 4, so only 4 and 8 are legal and
       other values stop elaboration.
     - Elaboration at ``LANES`` = 4, 8 and 6 (the last must fail)
   * - DR-14
     - Reset synchronizer stages need asynchronous clears that ASAP7 scan flops lack.
     - Minor
     - Both stages stay outside the chains and are bypassed in test mode.
     - Scan shift simulation through every chain
   * - DR-15
     - Macro groups overlapped by 0.08 um and the outline was off the row grid.
     - Minor
     - Coordinates corrected; the outline is snapped to the row and M4 grids.
     - Floorplan check script in CI
   * - DR-16
     - 1,104 macro inputs with 50 ps hold may need thousands of hold buffers.
     - Minor
     - Every macro's clock gate hangs on one leaf net with its port registers, which move beside the macro's
       control pins before the tree. Chains of small clock buffers make the port registers launch with the macro
       clock, so their clock-to-output covers the hold.
     - Hold at FF and the hold buffers by class in runs dr16-1, dr16-2 and hotspot-1 (1,212 at the macro inputs
       before, 33 on the closed layout, 418 on the final one, whose ECO repairs hold to a 13 ps margin)
   * - DR-17
     - ICGx1 breaks the 60 ps clock slew limit beyond about ten registers.
     - Minor
     - ICGx2, with buffers behind it where needed.
     - Sign-off clocks check
   * - DR-18
     - An ordering model with two banks did not reproduce the slot pattern.
     - Minor
     - Four banks, the real offsets and arbitrary idle cycles.
     - ``make model``
   * - R-1
     - Beats already taken when ``bist_enable`` rises sit in the input buffer, survive the memory test and the
       clear, and enter the next pass, so a restarted pass counts them twice; if one is a last beat, a nearly
       empty pass is drained.
     - Serious
     - Beats already taken are issued before the memory test takes the banks. A pass whose last beat was taken
       drains in full; an open one is abandoned and the clear after the test removes its sums.
     - ``+test=bist_drain``, ``+test=bist_pass``
   * - R-2
     - "Idle" for the APB clear was undefined, so a clear during a pause in a pass could erase it without an error.
     - Serious
     - Idle means no pass open and no owner of the banks, decided in the core; otherwise the command is refused and
       STATUS reports CLEAR_REFUSED.
     - ``+test=clear``
   * - R-3
     - The final layout of signoff-4 held 3,819 hold buffers, 11.5% of its cells, some of them in the IR hot spot.
       Hold repair padded ends that already met its margin (1,020 buffers in one ECO for three ends that missed),
       the macro port registers launched up to 50 ps before the macro clock, and the tree stage repaired hold on
       estimated wires, which read worse than extracted ones.
     - Serious
     - Hold repair pads only ends that miss its margin; the macro leaves of DR-16; the tree stage repairs only
       misses beyond 20 ps and the ECO the rest on extracted wires.
     - Hold buffers by class (macro inputs, scan, crossings, ports) before and after in run dr16-2; hold at FF in
       sign-off
   * - R-4
     - The project's own checks (scan shift, the four-state reset run, the floorplan and scan check, the SLVT
       share, the IR list, the lane-count check, the hold buffer count) had each been seen to fail only once, by
       hand, and sign-off's ``faults`` check had nothing to judge.
     - Minor
     - A planted fault for each check and one for the bench, each a patch or a damaged copy of a built file.
     - Sign-off ``faults`` check (``signoff/faults.toml``)
   * - R-5
     - Timing was reported as one figure for all modes, so a margin lost in the shift or BIST mode would not show.
     - Minor
     - Setup WNS and TNS at SS and hold WNS at FF are recorded for each mode, and the ten worst setup paths of the
       functional and BIST modes are read in the release record.
     - The run table and the hand-off SDC check, which times each mode's SDC alone at SS and FF

Release 1.1 ECO
---------------

The ECO plan was read against the frozen RTL, bench, scripts and sign-off configuration of release 1.0. CR-9
to CR-12 were found in the review of release 1.1 after its release.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - No register samples ``ingress_valid``: it only gates the slot loads through ``take``. A count built from
       the inverted ready register alone would count the 256-cycle clear after each reset, every 1,024-cycle
       drain and each memory test with no beat offered.
     - Serious
     - One new register beside the ingress pins samples ``ingress_valid`` and the inverted ready register (not
       the port); the count lies by the link logic and counts that bit one cycle late. The ingress inputs and
       ``ingress_ready`` are timed again.
     - ``+test=stall_count`` (no beat offered through a clear, a drain and the memory test; beats offered during
       each); the ingress window of run eco1-1 against release 1.0 (``scripts/port_slack.py``)
   * - CR-2
     - The scan shift script and the floorplan check fail on any scan cell on no chain or with its enable off
       ``scan_en``, and tied spare flops are both.
     - Serious
     - Both checks skip ``spare_*`` cells whose scan enable and scan input are tied, with the reason beside the
       rule, and fail on a spare with a loose scan pin.
     - The scan shift run and the floorplan check on the ECO netlist and DEF; faults
       ``spare_scan_input_loose`` and ``spare_scan_input_loose_def``
   * - CR-3
     - The start layout has fill in every gap, so no free site is left for new cells.
     - Minor
     - The ECO takes the fill out, places the new cells with every start cell locked, and puts each fill cell
       back unless a new cell covers its site.
     - ``frozen`` (placement, cells_moved 0, cells_removed 0) in run eco1-1
   * - CR-4
     - An ``[[allow]]`` entry for spares that no check flags fails as matching nothing.
     - Minor
     - No entry is written; no sign-off check flagged a spare.
     - ``structure`` in run eco1-1
   * - CR-5
     - The bench's CONFIG check reads [15:8] = 4, which REVISION = 1 breaks.
     - Minor
     - The release 1.1 bench checks the banks field in [11:8] and REVISION in [15:12].
     - ``+test=sustained`` and the other runs that read CONFIG, on the patched bench
   * - CR-6
     - Without its own design description, the ECO's sign-off would judge the release 1.0 RTL and bench.
     - Minor
     - ``eco/design.json`` names the patched RTL and bench.
     - ``design``, ``bench``, ``rtl`` and ``equiv`` of ``signoff/eag-eco1.toml``; the first ECO netlist failed
       ``equiv`` and ``rtl`` on one register (run eco1-1)
   * - CR-7
     - New status bits outside the ``u_link.status_reg`` names or their load would escape the crossing entry.
     - Minor
     - The new bits are ``u_link.status_reg[63:40]`` and ``u_apb.status_reg[56:33]`` under the same load.
     - ``crossings`` in run eco1-1
   * - CR-8
     - At ``LANES`` = 4 the count includes the refusals made by design, and the share would read 50% or more.
     - Minor
     - The specification gives the share formula at both lane counts.
     - ``make eco-lanes4``, the register's run at four lanes

   * - CR-9
     - Found after release 1.1: the APB status copy loading in every ``pclk`` cycle but the toggle's samples the
       core's status word while it may change, so 57 bits cross without the handshake, and no port shows it.
     - Serious
     - A check bound into the APB unit stops the bench when the copy changes at any edge but the one after a
       new toggle leaves the synchronizer. Sign-off's bench cannot hold it (its ``design`` check refuses a
       bench that reaches inside the design), so it runs with the locked bench at both grades' periods.
     - ``make eco-status-copy``, 24 runs; all 12 runs stop on it with the mutant (run mutants-2). The mutant
       stays a survivor of sign-off's draw.
   * - CR-10
     - Found after release 1.1: the count's saturation at 0xFFFFFF ran only at four lanes, outside the bench.
     - Minor
     - A bench of its own at eight lanes writes the count just below the limit, then checks the hold at
       0xFFFFFF, the clear with ABANDONED and the carry into bit 23.
     - ``make eco-stall-saturation`` at 1.111 and 1.0 ns; a counter without the hold and the no-clear fault
       both fail it (run mutants-2)
   * - CR-11
     - Found after release 1.1: the README built a release with ``git checkout v1.0``, but a fresh clone carries
       no tags.
     - Minor
     - The README gives each release's commit as the way to build it, with the tag beside it.
     - README
   * - CR-12
     - Found after release 1.1: three shift-mode synchronizer first stages were bounded only by
       ``set_max_delay`` from ``rst_n``, ``presetn`` and ``bist_enable``, which OpenSTA calls unconstrained.
     - Minor
     - In shift mode the three ports take the tester budget as input delay, and the hand-off SDC check fails
       on any endpoint bounded only by ``set_max_delay``.
     - The hand-off SDC check on releases 1.0 and 1.1, failing on the old shift SDC (run handoff-sdc-1), and on
       every release's hand-off views in ``make signoff``

Release 1.2 speed grade
-----------------------

The plan of the 1.0 GHz grade was read against the release 1.1 scripts, settings and run records. SR-1 to SR-4
are its findings, SM-1 to SM-5 the minor points.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - The 900 MHz floorplan derives the die from the synthesized area in steps of eight rows and places the
       pins twice, so the grade's larger netlist and a new placement would change the outline or the pin
       order.
     - Serious
     - The grade's floorplan reads die, rows, tracks, macro row and every signal pin from a cut of the release
       1.1 final DEF, locks the pins and places none. The cut is committed and checked against that DEF. The
       grade's floorplan check bounds the starting utilization at 56% of the fixed core.
     - ``frozen`` (ports, pins, pin order, outline) against release 1.1 and ``make grade-check-floorplan``
       (54.6%), run grade-1; ``make grade-floorplan-cut``
   * - SR-2
     - The settings common to both grades held the 900 MHz scan budgets, BIST outputs and SRAM power
       adjustment, which the grade's ``sdc`` and ``power`` would judge wrongly.
     - Serious
     - The modes, the scan budgets (40% of the period), the BIST outputs (500 and 450 ps) and the SRAM
       adjustment (0.79 and 0.85 mW, each from its grade's own power run) stand in each grade's own file.
     - ``sdc`` and ``power`` of ``eag-1g``; the instance report of run grade-1 (1.505 mW a macro); ``sdc``,
       ``power`` and the early run of releases 1.0 and 1.1 give the same results as before the move
   * - SR-3
     - A tap at the ``clk`` pin puts a register about 127 ps ahead of the mean, far outside the 50 ps
       port-register window, and moving the capture registers with it costs the ingress inputs and hold.
     - Serious
     - The ready and port-reset stage registers move beside the port gate on SLVT cells and take taps no
       further ahead than the window less 5 ps. The capture registers keep their place, and their slot gate
       trees take stronger buffers.
     - ``clocks`` (port-register skew 26.0 ps) and ``scripts/port_slack.py`` (+40.1 ps at ``ingress_ready``),
       hold buffers by class (port 1,211 to 879), run grade-1
   * - SR-4
     - The plan took the ``ingress_ready`` slack for the lane stage, and skew around the three-stage lane loop
       sums to zero.
     - Minor
     - A trial at 1.000 ns counts the failing paths by class and gives each loop stage's slack before any
       layout work. Synthesis at 1.000 ns closes every stage, so no skew is used.
     - Run grade-trial-1
   * - SM-1
     - The port-reset stage register also launches ``ingress_ready``.
     - Minor
     - Both launch registers are moved and take their own taps.
     - The tree stage's log (stage register at 205.3 ps, ready register at 206.8 ps, mean 241.9 ps); sign-off
       times both, worst the ready register at +40.1 ps (run grade-1)
   * - SM-2
     - The grade's cell ceiling is twice the release 1.1 synthesis, 53,778.
     - Minor
     - None needed.
     - ``size`` of ``eag-1g`` (27,294 cells)
   * - SM-3
     - The 65% ingress budget assumes that the path outside the block also closes at 1.0 GHz.
     - Minor
     - The integration notes state it as a condition of the grade.
     - ``doc/integration.rst``, section The 1.0 GHz grade
   * - SM-4
     - The egress window shrinks by 61 ps, to 550 ps, and ``egress_ready`` was once the worst path.
     - Minor
     - None needed.
     - Run grade-trial-1 (no egress path misses, +69.2 ps worst); ``slack`` of ``eag-1g``
   * - SM-5
     - The crossing model ran nine ``clk`` edges per ``pclk`` period, and the shortest reset passed with one
       period to spare.
     - Minor
     - The model runs at nine and at ten edges; the reset length follows the ratio.
     - ``make model``; at ten edges 39 edges pass and 38 fail (run crossing-2)

Release 1.3 power recovery
--------------------------

The plan of the power recovery was read against the release 1.1 scripts, project checks and run records. LR-1
to LR-5 are its findings, LM-1 to LM-5 the minor points.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-1
     - Lockup latches would break both scan checks: the scan shift script follows a chain only through buffers
       and inverters, the floorplan check takes a clock pin as a cell's single input, and ``structure`` fails a
       latch without an ``[[allow]]`` entry.
     - Major
     - The chains are dealt again by clock leaf after the tree, and no lockup latch is used, so no
       ``[[allow]]`` entry, check change or planted latch is needed. The hops that go to a later-clocked leaf
       fell from 2,383 to 123 (the tree stage's log).
     - The scan shift run through all 16 chains on the final netlist, ``structure`` of ``eag-lp``, and the
       scan class of the hold buffers (run lp-1)
   * - LR-2
     - The cap on hold buffers could be met by spending hold margin.
     - Major
     - The cap is 1,900 with the scan class at most 593; the chains are reordered by leaf, the ECO keeps its
       missed-only repair and 13 ps margin, and hold at FF is a locked goal of at least +7 ps.
     - ``scripts/hold_classes.py --max 1900 --scan-max 593`` in ``make signoff-lp`` and its planted fault;
       ``goals``; the classes in run lp-1
   * - LR-3
     - A smaller tree would be paid for by ``ingress_ready``, timed against the pin.
     - Major
     - The ready register takes a tap below 40 ps of estimated slack; the mean insertion is trimmed at the end
       of the tree stage to no later than release 1.1's, on a calibration of the stage's estimate against
       sign-off (release 1.1 222.7 ps for 197.4 ps).
     - ``scripts/port_slack.py`` at 30 ps in ``make signoff-lp``; the mean insertion and its trials in run
       lp-1
   * - LR-4
     - Taking cells back down at 30 ps had no guard band, and a revert before the ECO's setup repair would be
       undone.
     - Major
     - The revert runs inside the ECO stage, after its setup repair and before its hold repair, and keeps 40 ps
       of the router's setup slack through each cell and its drivers. Cells whose threshold alone changed keep
       their wires, so the routing that was timed stays.
     - The setup goals at +30 ps in ``func`` and ``bist`` (run lp-1)
   * - LR-5
     - The power target was not derived.
     - Major
     - The baseline gives each group and class (run lp-baseline); the plan states each means' expected saving,
       and a run per step measures it (run lp-steps-1).
     - Runs lp-baseline, lp-steps-1 and lp-1
   * - LM-1
     - The instance report lacks the 0.79 mW a macro, and leakage cuts across the groups.
     - Minor
     - The class tables state both.
     - Run lp-baseline
   * - LM-2
     - Release 1.1's cells leak 0.40 mW at SS (1.43 less 1.03), not 0.41.
     - Minor
     - Corrected; measured 0.397 mW.
     - Run lp-baseline
   * - LM-3
     - The tree, scan and ECO stages also build release 1.0.
     - Minor
     - This layout's settings and steps live in files of its own (``lp/lp.mk``, ``flow/lp_cts.tcl``,
       ``flow/lp_eco.tcl``); the shared stages take them as settings whose defaults are release 1.0's.
     - The clean rebuild, which must give releases 1.0 to 1.2 byte for byte (run release-1.3)
   * - LM-4
     - Chains stitched only after the tree would leave CI's scan and floorplan checks and the placed proof with
       nothing to judge.
     - Minor
     - The chains are stitched at placement as before and dealt again after the tree.
     - ``make ci`` (``lp-check-placed``, ``lp-early``)
   * - LM-5
     - Requirement 12 asks for no timing regression when hot spots are cleared, and the ten worst instances
       before and after.
     - Minor
     - The layout is built once more without the hot-spot means and both are compared.
     - Run lp-ir-1

Release 1.4 spare cells and metal-programmable revision
--------------------------------------------------------

The plan of release 1.4 was read against the requirements, the release 1.1 patch, the release 1.3 record and the
sign-off command's description of ``frozen``, ``equiv`` and ``rtl``. MR-1 to MR-5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MR-1
     - Synthesis folded REVISION = 1 out of release 1.3's netlist. Bits 15:13 of the APB read register have no
       CONFIG term, and bit 12's is merged with other registers' read terms, so a patch that ORs new terms in
       would read 3 and ignore a flip of bit 0.
     - Major
     - The patch decodes a CONFIG read itself and passes each tie net into its bit through one AO32 gate, which
       takes the old read data only when the read is not a CONFIG read. The folded term is masked on all four
       bits, and these gates count among the added cells.
     - ``equiv`` and ``rtl`` of ``eag-eco2`` at REVISION 2 and of ``eag-metal`` at 3, the project's equivalence
       proof of both, the bench's CONFIG check and its planted fault ``revision_stale`` (runs eco2-1, metal-1)
   * - MR-2
     - Keeping ``clock_tree`` may fail on the spare flops, whose clock pins sit on their clusters' tie cells.
     - Minor
     - ``frozen`` alone on the first ECO database listed the 26 spare flops as new clock pins (run
       eco2-frozen-1), so ``except = ["spare_*"]`` stands in ``eag-eco2`` with its reason. The insertion, skew
       and slew goals judge the tree. The rehearsal's table has no exception.
     - ``frozen`` and ``goals`` of ``eag-eco2`` and ``eag-metal`` (runs eco2-1, metal-1)
   * - MR-3
     - The rehearsal cannot show zero cells added and removed, since a tie cell with an open output has no
       connection in the written netlist.
     - Minor
     - ``base_layers`` proves that no cell was placed, moved or removed. The goals allow one cell added and one
       removed, and the configuration names them (``eco2_revision_0_high`` and ``eco2_revision_0_low``).
     - ``frozen`` and ``goals`` of ``eag-metal`` (run metal-1)
   * - MR-4
     - A rehearsal that may route on any layer proves one pin only, other nets' M2 may cover the other unused
       tie outputs, and the release would not wait for the rehearsal.
     - Major
     - Each pair abuts its gate in one row with the used cell outermost, so the bit net's M2 runs over the open
       output. The rehearsal routes the flipped net alone, and ``layers`` keeps V2 to V9 and M3 to M9. A project
       check finds the four pairs, each bit net on one cell and on M1, V1 and M2 alone, and a free M2 access over
       every unused output. Release 1.4 is the part of record only once ``eag-metal`` passes.
     - ``frozen`` with ``layers`` in ``eag-metal``, ``make eco2-check-ties`` and ``make metal-check-ties`` with
       their planted faults ``tie_unused_removed`` and ``tie_access_covered`` (runs eco2-1, metal-1)
   * - MR-5
     - The power windows were not derived and gave back part of release 1.3's saving.
     - Major
     - Logic power at most 18.10 mW (a goal of ``eag-eco2``) and the cells' leakage at SS at most 0.289 mW
       (``make eco2-power``, which fails above it), with any larger change traced to its cells.
     - The power by class of run eco2-1 against run lp-1

Release 1.5 four-macro derivative
---------------------------------

The plan of release 1.5 was read against the requirements, the whole plan, the release 1.3 and 1.4 floorplan, grid
and records, and the kit's views of both macros, looking for faults in ordinary operation, at limits and mode
changes, and against the budgets. WR-1 to WR-4 are its findings and WM-1 its minor one. The read and write slots,
forwarding for distances 3 to 6, the drain, the clear, the memory test's length, abort and BIST_INVERT case, the
widths (200.3 um of macros and channels, 8.3 um east), the channels' vertical tracks against their pin count and
the current per via of the macros were worked through and held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - WR-1
     - Rows copied from the release 1.4 DEF keep release 1.1's cut: in the macro band they stand only in the old
       channels and zones, which now lie under banks 0 to 3, and the new channels (x 40.55 to 70.55 and
       137.05 to 167.05) have none, so the port registers, clock gates and taps have no legal site.
     - Major
     - Only the die, tracks and pins come from that DEF (the committed cut ``w256/floorplan.def``, which
       ``make w256-floorplan-cut`` holds to it). The floorplan makes rows anew over the core, places the macro
       row, cuts the rows around the macros with the halo and taps them.
     - ``make w256-check-floorplan`` and ``w256-check-placed`` with the planted faults ``row_under_macro`` and
       ``channel_without_rows``, and the channel trial (runs w256-channel-1, w256-1)
   * - WR-2
     - The grid's M4 pairs sit between pin rows one pin pitch apart, which at the 256x256's 0.144 um pitch
       touches the pins on both sides; its M5 and M7 pitches follow the channel spacing, which doubles, so both
       layers would lose half their straps.
     - Major
     - The derivative's M4 straps keep release 1.3's pitch and spacing and stay out of a 4 um pin-access strip
       beside each pin edge. M5 and M7 take twice as many straps a period (``STRAP_PERIOD_SHARES``), so their
       pitches are release 1.3's 12.1 and 24.1 um with a pair in the middle of each channel. The empty grid with
       the macros is checked for pin access and DRC before placement.
     - ``make w256-grid-check`` with its planted fault ``grid_without_pin_strip``, ``routing``, ``drc`` and
       ``ir`` at sign-off, and IR before and after the hot-spot means (runs w256-1, w256-ir-1)
   * - WR-3
     - ``LANES`` = 4 was dropped without saying that it departs from the requirements, and the eight-macro
       parts' lanes check would fail on the derivative's RTL.
     - Minor
     - The derivative is built at 8 lanes only, listed as its departure in the specification with the slot
       arithmetic, and has a lanes check of its own in which 8 elaborates and 4 to 7 stop. The eight-macro
       parts keep theirs.
     - ``make w256-lanes-check`` with its planted fault ``lanes_guard``, the specification's section
       "Four-macro derivative" and the README
   * - WR-4
     - BIST_MASK cannot identify the derivative: it reads 0 on every part after a reset and after a passing
       test, and the parts differ (0xFF against 0x0F) only after a memory test with BIST_INVERT.
     - Major
     - REVISION reads 8, set by four tie pairs designed into the RTL and kept by synthesis and layout; bit 3
       marks the four-macro part. Each bit net enters the read logic through a buffer whose input pin lies at
       the cell's edge, and the pair abuts the buffer with the used cell outermost, as in release 1.4.
     - The bench's CONFIG check with its planted fault ``revision_stale``, ``equiv`` and ``rtl`` at REVISION 8,
       ``make w256-check-ties`` with ``tie_unused_removed``, ``tie_access_covered`` and ``tie_gate_apart`` (run
       w256-1)
   * - WM-1
     - The write broadcast's extra span is about 48 um (97 against 48), not 100 um, so the estimate of 1 mW of
       extra logic power is an upper bound.
     - Minor
     - The plan says so, and the target stays release 1.1's 19.47 mW.
     - The bus wire length in the channel trial and the power by class (runs w256-channel-1, w256-1)

Release 1.6 metal-only change of function
-----------------------------------------

The plan of release 1.6 was read against the requirements and the whole plan, with release 1.4's RTL (the memory
test controller, the control unit and the status link), its specification, spare clusters, ECO and rehearsal
stages and records, and the sign-off command's description of ``frozen``, ``layers`` and the bench. The reading
looked for faults in ordinary operation, at limits and mode changes, and against the budgets. ER-1 to ER-3 are its
findings and ER-4 and ER-5 its minor ones. Opening the memory test's clock gate in IDLE was worked through and
held, since every register behind it loads what it holds or zero, and the mismatch flags load a compare that
nothing reads while ``compare_valid`` is low. ``frozen`` ``clock_tree`` follows a clock gate's clock pin only, so
a new term on the enable leaves it unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - A test with BIST_INVERT leaves BIST_MASK at 0xFF. After the clear, a pass ends with ``egress_ready`` held
       low and ``bist_enable`` rises again. The control unit waits and drains, ``bist_start`` stays low and the
       memory test controller stays idle for the whole drain. A CLEAR_FLAGS then clears the mask by the logic
       term, while a rule of "``bist_enable`` low" keeps 0xFF, so a bench written from that rule fails. The same
       happens in the clear after a stopped test once ``bist_enable`` is high again.
     - Major
     - The rule is the controller's idle state, not the level of ``bist_enable``. In those windows ``bist_fail``
       is low, and a test that follows clears the mask in any case. The specification gives the rule in Commands
       and in Memory test, with what a CLEAR_FLAGS does while a test runs and after it has finished or stopped.
     - Release 1.6's bench cases (``eco3/bench.patch``, ``make eco3-bench``) for the wait for the pipeline, the
       drain, and the clear after a stopped test with ``bist_enable`` high
   * - ER-2
     - The mask's clear is idle and ``start`` and not ``stop_request``, the same decision that moves the
       controller to RUN and sets its mode register. If the new term were ORed into a net that also feeds the
       state or mode register, a CLEAR_FLAGS in IDLE would send the controller to RUN with ``start`` low. The
       stop is then set and element w0 runs to address 255, writing zeros 256 times into all eight macros, so an
       open pass's sums are lost with no ABANDONED flag. ``equiv`` would find it only after the metal is drawn.
       A mapping with a gate per mask bit needs about 30 to 34 nets, above the limit of 30 that the plan
       first set.
     - Major
     - A term is ORed in only where every load of the cut net is a mask register's clear or the gate's enable,
       and the mapping lists every load of every cut net. The patched netlist is proved against release 1.6's
       RTL before routing, and the nets target is the mapping's own list.
     - The mapping record (run eco3-1), the equivalence proof of the patched netlist before routing (``make
       eco3-equivalence-patched``), and ``equiv`` and ``rtl`` in the sign-off of ``eag-eco3``
   * - ER-3
     - The rehearsal routed one 0.16 um move over a reserved M2 track, with an incremental global route and the
       detailed router at release 1.4's layers. On tens of um of new wire through the south band the global
       router can choose M6 or M7, and detailed repair moves neighbouring nets and clock trunks. Each is counted
       by ``frozen`` and each can move insertion or skew by more than the 1 ps window. Holding the cells fixed
       does not prevent it.
     - Major
     - The mapped nets are routed alone, with every other net held as special wiring in a scratch database read
       from release 1.4's DEF and M5 as their top layer, and their wiring is spliced into the patched database.
       The stage fails when any other net, or any shape on V5 or above, has changed. It is rehearsed on one
       spare connection first.
     - The metal stage's own check (``make eco3-check-metal``) with its planted fault, ``frozen`` with
       ``layers`` in ``eag-eco3``, and the rehearsal run eco3-rehearsal-1
   * - ER-4
     - The written netlist shows each flipped bit's two tie cells as one added and one removed, as in the
       rehearsal, so a goal of no cell removed fails. REVISION 3 is the rehearsal's value, which the
       specification says is never a release's.
     - Minor
     - Release 1.6 reads REVISION 4, with bit 1 moved to its TIELO and bit 2 to its TIEHI, both on V1 and M2.
       The configuration names exactly the flipped bits' tie cells.
     - ``frozen`` and ``goals`` in ``eag-eco3``, and the tie check at REVISION 4 with both directions of the
       flip (``make eco3-check-ties``)
   * - ER-5
     - Sign-off's bench uses the kit's macro model unless the configuration names another, may not reach inside
       the design, and already has its twelve runs. A faulty macro can therefore be added neither as a new run
       nor by probing, and no bench has yet checked BIST_MASK's bit order.
     - Minor
     - The configuration names a macro model of the project's own, with a fault that fails one macro's reads,
       chosen at run time and off by default. The eight single-macro tests are spread over the existing runs
       within their cycle limits.
     - ``bench`` in ``eag-eco3``, with the planted fault that swaps two BIST_MASK bits

Release 1.7 smaller outline
---------------------------

The plan of release 1.7 was read against the requirements and the whole plan, with release 1.6's floorplan, grid
and pin scripts, the bump-source script, the layout picture and the records of runs eco2-1, lp-1 and eco3-1. The
reading looked for faults in ordinary operation, at limits and mode changes, and against the budgets, and
recomputed the heights, the core, the utilization and the bump rows. AR-1 to AR-3 are its findings and AR-4 and
AR-5 its minor ones. The area figures, REVISION 5's tie bits, the chain limit and the IR limit were worked through
and held. The departure from the requirements' 3:2 outline at 54% is the purpose of the release, and the plan
states that the rule still binds releases 1.0 to 1.6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AR-1
     - The floorplan places the west and east pins with the pin placer, which gives each pin the slot nearest its
       register in that day's placement. Release 1.7's placement is new, in a 24.84 um band on a 108.81 um edge,
       so the first two ingress pins that swap fail ``frozen`` ``pin_order`` at sign-off.
     - Major
     - A script reads every pin from release 1.6's final DEF. South pins keep their shapes and x positions, and
       each west and east pin takes its y scaled by the new core height over the old, snapped to its layer's
       tracks in release 1.6's order, each above the previous pin. The pin placer is never called for this part.
     - ``frozen`` ``ports`` and ``pin_order`` in ``eag-area``, and the floorplan check's pin sides
   * - AR-2
     - The plan's choice rule, placed timing within about 5% of the period, allows 55.6 ps, while release 1.6
       closes at +44.0 ps against the locked +30 ps, so a 102.33 um die that places at -50 ps would pass. The
       rule also read the hold-buffer count before the tree, where it is zero.
     - Major
     - A smaller die is taken only with no global-route overflow and a placed setup WNS that is positive and
       within about 10 ps of the 110.97 um candidate's. The tree and hold repair run on the chosen height and the
       next larger one before the outline is fixed, and the hold buffers are counted there.
     - The outline trial's record (run area-trial-1), with the tree and hold repair on two heights
   * - AR-3
     - Centred on a 110.97 um die, the bump rows fall at 5.49, 55.49 and 105.49 um, so the VDD gap of the south
       row at x 104.3 um (lanes 3 and 4, APB) and the VSS gaps at 54.3 and 154.3 um lie inside the lane band,
       50 um from their nearest bumps. At 102.33 um the south row's pads are half off the die. The trial did not
       measure IR.
     - Major
     - The grid keeps its pitch and alternation, and its offset in y is chosen with an IR estimate at each trial
       height. Local straps are planned at the gaps, an IR estimate within 2.4% a rail is part of the choice
       rule, and the integration notes state the offset.
     - The trial's IR estimates, sign-off's ``ir`` on the routed layout, and the ten worst instances of each rail
       before and after the hot-spot means (run area-ir-1)
   * - AR-4
     - The plan's 111.2 um is not a legal height, because the flush macros' row and M4 grids meet only every
       2.16 um. The next legal height above 110.97 um, 113.13 um, gives 23,596 um2, so a lock at 23,200 um2
       leaves no fallback if 110.97 um fails.
     - Minor
     - The plan states the legal heights (139.05 - 2.16k um) and the trial's three (110.97, 106.65 and
       102.33 um). The lock holds 23,600 um2, the fallback height, and the target stays at most 23,200 um2.
     - The locked ``die_area_um2`` goal (23,600 um2) and the project's goal ``die_area_target_um2`` (23,200 um2)
       in ``eag-area``
   * - AR-5
     - With release 1.6 kept for the old slots, both parts count up into the same two codes, 6 and 7, so one fix
       needed in both would take both.
     - Minor
     - 6 is kept for release 1.6's next metal fix and 7 for release 1.7's, each a flip of bit 1, and the
       integration notes say that each part has one metal revision left.
     - The integration notes, and the tie check at REVISION 5 (``make area-check-ties``)

Early read at the bank slot
---------------------------

The change of the bank slot rule (see Hazards and forwarding in the plan) was read against the requirements and
the plan alone, with a cycle model of the issue stage, the early read, each macro's read register, the
forwarding and the input buffer. The model ran 4,000 random sequences at each of ``LANES`` = 8 and 4 and 3,000
ordered runs with random idle cycles, and found every update applied once and in order, no port conflict, and no
wait in ordered traffic at ``LANES`` = 8. BR-1 to BR-3 are its findings. The drain, the clear, the memory test,
a core reset and held issue were worked through and held, since each takes the banks only with the pipeline
empty and an early read needs a beat issued seven cycles before.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - BR-1
     - A = (node 1, row 0) issues at i and B = (node 4, row 0) at i+7 with B's early read. The macro reads node 4
       at i+8 and writes A's sum to node 1 at i+9, the edge at which the read register takes B's word. A read
       register that loads on any access, or on the pipeline's valid, gives B node 1's word. The plan's reason
       for holding the data left out that write.
     - Serious
     - The plan states the load rule: the read register loads only in the cycle after a read, whatever else
       the macro does, as the SRAM wrapper already builds it.
     - The hazard run's BR-1 cases (B to node 4 and to node 1, with six beats or six idle cycles between,
       and with a third row-0 beat), which fail with a read register that loads on every access; the ordering
       model's read-register assertion
   * - BR-2
     - The ordering model has no read register, no early read and no operand load at distance 7, so a variant
       that clobbers the early data cannot be expressed in it.
     - Major
     - The model holds each macro's read register with its load rule, the early read in the issue cycle, the
       operand capture and the distance-7 load, and checks that a beat's operand comes from its own read.
     - ``make model``: ordering (5.5 million states) and ordering-rows (rows in order, eight beats in
       flight, 3.6 million states), with each wrong variant failing on a scratch copy
   * - BR-3
     - Eight row-0 beats to nodes 0 to 7, back to back. The eighth is refused the early read at i+7 (the beat
       one cycle before reads the bank) and from i+8 to i+13 (the beat eight cycles before writes in its early
       read cycle), so it waits seven cycles. The plan said a refused beat stalls one cycle, and the interface
       tied the key hazard to beats taken rather than issued.
     - Minor
     - The plan no longer bounds the refusal stall at one cycle, and the interface gives up to seven cycles and
       counts the key hazard in issue cycles. The same sequence waited seven cycles before the change.
     - The hazard run's BR-3 cases and its bound on refusals of one offered beat (at most seven cycles;
       seven measured); ``+test=ordered_rate`` for ordered traffic (no refusal)
