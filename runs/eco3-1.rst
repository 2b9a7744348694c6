eco3-1: release 1.6, a change of function in metal
==================================================

The metal stages of ``eco3/eco3.mk`` ran on the release 1.4 final database (run eco2-1) with the mapping
``eco3/mapping.json``, and ``signoff run signoff/eag-eco3.toml --record`` signed the result off: **SIGNOFF PASS,
30 passed** (antenna, rebuilt, levels not applicable; the record run writes the figures). A first full run
on the same layout passed 30 checks and failed ``record`` only, for want of rows. ``make eco3-power`` measured
the power by class, and ``scripts/worst_paths.py``, ``scripts/port_slack.py``, ``scripts/hold_classes.py``,
``scripts/slvt_share.py`` and ``scripts/ir_worst.py`` gave the other figures. On the same layout the project's
scan shift run (16 chains, 26 tied spare flops skipped), four-state reset run, floorplan check (7 passed), tie
check at REVISION 4, metal check, new-path check and both equivalence proofs (EQUIVALENT against release 1.6's
RTL, before and after routing) passed.

The mapping
-----------

The mapping was written from the release 1.4 final netlist before any metal was drawn. In that netlist each mask
register is an ``SDFHx1`` whose D comes from an AO221 and an inverter, and the AO221's C input is the clear: one
net, ``_26534_`` (state IDLE and ``start`` and not ``stop_request``, or the core reset), drives the C inputs of the
eight mask bits and nothing else. The memory test's clock gate takes its enable from ``_10441_``, an OR5 whose only
load is the gate. Both nets take the new term, so no per-bit gate is needed.

.. list-table::
   :header-rows: 1

   * - New net
     - Function
     - Spare (cluster)
     - Inputs
     - Wire (um)
   * - ``eco3_clear_flags``
     - ``command_valid & command_clear_flags``
     - ``spare_6_nor`` (6)
     - QN of ``u_link.valid_reg`` (``_07759_``) and ``u_link.command_reg[1]`` (``_07694_``)
     - 43.2
   * - ``eco3_state_low``
     - state bits 1 and 2 low
     - ``spare_8_nor`` (8)
     - ``_10321_``, ``_10323_`` (state bits 1 and 2 through their inverters)
     - 0.2
   * - ``eco3_busy``
     - state not IDLE
     - ``spare_8_nand`` (8)
     - ``eco3_state_low`` and ``_07710_`` (QN of state bit 0)
     - 0.4
   * - ``eco3_idle``
     - state IDLE
     - ``spare_8_inv_0`` (8)
     - ``eco3_busy``
     - 42.8
   * - ``eco3_mask_clear``
     - old clear, or the new term
     - ``spare_6_ao22`` (6)
     - ``_26534_`` on A1 and A2, ``eco3_clear_flags``, ``eco3_idle``
     - 26.4
   * - ``eco3_gate_enable``
     - old enable, or the new term
     - ``spare_8_ao22`` (8)
     - ``_10441_`` on A1 and A2, ``eco3_clear_flags``, ``eco3_idle``
     - 19.0

Nets cut, with every load that moved:

- ``_26534_`` (driver ``_45250_``, AO21): the C inputs of ``_45251_``, ``_45253_``, ``_45255_``, ``_45257_``,
  ``_45259_``, ``_45261_``, ``_45263_`` and ``_45265_``, the AO221s of ``u_mbist.mask[0]`` to ``mask[7]``. All
  eight moved to ``eco3_mask_clear``; the net now drives the AO22 alone.
- ``_10441_`` (driver ``_29785_``, OR5): the ENA of ``u_mbist.u_gate.u_icg``, moved to ``eco3_gate_enable``.

Nets joined: ``_07759_``, ``_07694_``, ``_10321_``, ``_10323_`` and ``_07710_`` each gain one spare input. The tie
nets ``spare_6_low`` and ``spare_8_low`` lose the inputs now in use. REVISION bit 1 moved from
``eco2_revision_1_high`` to ``eco2_revision_1_low`` and bit 2 from ``eco2_revision_2_low`` to
``eco2_revision_2_high``, so REVISION reads 4. ``make eco3-equivalence-patched`` proved the patched netlist
(``1_patch.v``) equal to release 1.6's RTL before routing, and the route stage waits for that proof. Before the
stage was written, the same proof on the mapping with the mask term's ``eco3_idle`` replaced by
``eco3_clear_flags`` (a clear in every state) ended INCONCLUSIVE, and on release 1.4's netlist NOT-EQUIVALENT, so
neither passes.

The metal
---------

The route stage held 33,471 nets as special wiring and routed the 17 mapped nets with M2 to M5. The detailed
router left 2 violations after its first pass and none from the fifth; the spliced database had 0 violations, 0
wiring faults and 0 antenna violations. The metal check (``reports/metal_change.rpt``)::

    check_metal_change: 17 nets changed their wiring, on M1 V1 M2 V2 M3 V3 M4 V4 M5; 17 nets in the mapping;
      frozen: V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad
    check_metal_change: PASS only the mapping's nets changed, below the frozen layers, and no cell or port

.. list-table::
   :header-rows: 1

   * - Nets
     - Wire after (um)
     - Layers
   * - Joined: ``_07694_``, ``_07710_``, ``_07759_``, ``_10321_``, ``_10323_``
     - 24.9, 27.9, 31.4, 18.6, 20.0 (release 1.4: 4.4, 12.1, 9.2, 2.5, 3.8)
     - M1 to M5
   * - Cut: ``_26534_``, ``_10441_``
     - 21.5, 16.7 (release 1.4: 15.0, 13.4)
     - M1 to M5
   * - New: the six above
     - 131.8 in all
     - M1 to M5 (``eco3_busy`` and ``eco3_state_low`` M1 and M2)
   * - Tie nets ``spare_6_low``, ``spare_8_low``
     - 3.9, 3.5
     - M1 to M4, M1 to M5
   * - REVISION bits 1 and 2
     - 0.3 each
     - M1, V1, M2

The 17 nets hold 301 um in all (M2 20, M3 14, M4 176, M5 91). ``frozen`` against the release 1.4 layout, with
the netlist kept but for the 21 cells that the mapping names:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - ``cells_added``, ``cells_removed``
     - 2, 2 (``eco2_revision_1_low``, ``eco2_revision_2_high`` added; ``eco2_revision_1_high``,
       ``eco2_revision_2_low`` removed, as the netlist view drops a tie cell with an open output)
     - at most 2 each, and excepted by name
   * - ``cells_moved``, ``cells_resized``
     - 0, 0
     - 0, 0
   * - ``nets_rerouted``
     - 17, the mapping's
     - at most 17
   * - ``netlist``, ``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``, ``pin_order``,
       ``outline``, V5 to V9 and M6 to M9
     - 0 changes each (the netlist's 21 excepted cells aside, each of which changed)
     - kept

The spares used and left are in the integration notes. ``runs/eco3-1_layout.png`` (``make eco3-picture``) shows
the mapped nets' wires as the scratch route left them, with the spares and the cells that they reach marked.

Timing
------

Sign-off at SS for setup and FF for hold:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run eco2-1)
     - Release 1.6
     - Target
   * - Setup WNS, ``func`` and ``bist``
     - +44.0 ps
     - +44.0 ps (lane 5, dispatch to multiply), TNS 0
     - at least +30 ps, within 2 ps
   * - Hold WNS at FF, every mode
     - +11.5 ps
     - +11.5 ps, TNS 0
     - at least +7 ps, within 2 ps
   * - ``ingress_ready``; ingress inputs setup / hold
     - +56.4; +46.3 / +13.1 ps
     - +56.0; +45.8 / +13.1 ps
     - each within 1 ps
   * - Mean ``clk`` insertion at SS
     - 195.9 ps
     - 196.3 ps
     - within 1 ps
   * - Port-register skew; clock slew
     - 45.1; 33.1 ps
     - 45.1; 33.1 ps
     - each within 1 ps
   * - Static IR, VDD / VSS
     - 1.54% / 1.41%
     - 1.54% / 1.41%, the same ten worst instances of each rail as run lp-ir-1
     - at most 2.4%

Every class of ``scripts/worst_paths.py`` stays within 0.6 ps of release 1.4's (egress +44.6 to +44.0 ps,
ingress inputs +46.3 to +45.8, the others within 0.4). The new wires add 0.68 fF of coupling to the clock root net
``clknet_0_clk``, which moves the mean insertion by 0.4 ps and the port budgets, which count from the mean
arrival, with it. No other clock net gained more than 0.3 fF.

The new paths, through the six spares, timed by ``make eco3-new-paths`` on the stage's parasitics in ``func``
and ``bist`` (every path through each spare's output; the check fails below +100 ps of setup or +10 ps of hold):

.. list-table::
   :header-rows: 1

   * - Through
     - Worst setup at SS
     - Worst hold at FF
   * - ``spare_6_nor`` (from the command registers)
     - +560.8 ps
     - +134.8 ps
   * - ``spare_8_nor``, ``spare_8_nand``, ``spare_8_inv_0``
     - +498.7 ps
     - +171.5 ps
   * - ``spare_8_ao22`` into the gate enable
     - +319.6 ps
     - +156.9 ps
   * - ``spare_6_ao22`` into the mask registers
     - +102.2 ps (from ``u_mbist.address[0]``, the old clear)
     - +134.8 ps

The old clear of the mask registers now passes ``spare_6_ao22``, an AO22x1 that drives eight loads over 26 um
(slew 107 ps at SS). In sign-off the mask registers' worst setup went from +217 to +223 ps to +116 to +122 ps
and the gate enable's from +418 to +335 ps. These paths are far from the block's worst and carry no exception.
The check was seen to fail once with the new clear net's capacitance scaled by 20 (planted fault
``new_path_loaded``: setup -831.8 ps through ``spare_6_ao22``).

Power and other figures
-----------------------

- Logic power on the power virus at TT 18.082 mW (release 1.4: 18.081), at most 18.10 mW; the cells' leakage at
  SS 0.2876 mW (release 1.4: 0.2876), at most 0.289 mW; sustained workload 17.671 mW.
- Hold buffers 1,176, of which 75 scan, as release 1.4's. SLVT 5.67% of 31,606 cells. Stall share 3.07%.
- DRC and LVS pass; ``faults`` 9 of 9; ``gatesim`` runs the bench's twelve runs on the synthesized and on the
  final netlist, the memory test runs among them, with the project's macro model (24 of 24).
- The synthesis of release 1.6's RTL, the reference of ``equiv``, has 27,486 cells.

Bench and mutants
-----------------

Release 1.6's bench is release 1.4's with ``eco3/bench.patch`` and the project's macro model
``eco3/models/fakeram_256x128.v``, which inverts bit 0 of every read of one macro when the bench asks for it and
behaves as the kit's model (with the write corrected) otherwise. The virus and sustained runs gave byte-identical
traces with both models. Eight runs each fail one macro in turn (``+failing_macro=0`` to ``7``): a drain must show
the fault in that macro's channels of bank r alone, and a memory test must give ``bist_fail`` and BIST_MASK
exactly bit m. That is the first bench check of BIST_MASK's bit order. The ER-1 cases (the wait for a held drain,
the wait for the pipeline, the clear after a stopped test with ``bist_enable`` high again), CLEAR_FLAGS during a
running test and after a finished or stopped one, in the first cycles of the memory test's clear, and with a pass
open are in ``bist_drain``, ``bist_pass``, ``reset_min``, ``apb_reset`` and the eight fault runs. REVISION is
checked as 4.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles (limit)
   * - cases, hazards, core_reset, apb_reset, clear
     - 25,766; 21,526; 29,483; 16,072; 26,765 (45,000 each)
   * - bist_drain, bist_pass, bist_fail, reset_min
     - 28,259; 23,533; 24,785; 18,475 (45,000 each)
   * - sustained, virus, stall_count (unchanged)
     - 34,415 (45,000); 40,563 (50,000); 724,938 (800,000)

Each bench fault fails ``bench``: two BIST_MASK bits swapped (12 of 16 items pass), a clear that ignores the
controller's state (7 of 16), the first plan's rule on ``bist_enable``'s level (15 of 16) and REVISION left at 2
(0 of 12). Mutants drawn on release 1.6's RTL: 28 of 30 caught over all modules and 18 of 20 in the control
logic, the same in two draws, and every mutant on the new clear term and the gate enable caught. Four survive,
and none got a test, because the ports cannot show them:

- 23, bit 3 of the clear counter inverted: the clear still writes all 256 addresses in 256 cycles, in another
  order, which the specification leaves open.
- 26, ``search[2*i+1] | search[2*i]`` stuck at 0 in the adder's leading-zero search: both bits are zero wherever
  the term is used, so we read the mutant as equivalent. This is not proved.
- 91, the status copy loading at other edges: the ports see the same values sooner. ``make eco3-status-copy``
  catches it outside the bench.
- 107, bank 3's low request stuck at 1: it adds idle reads that nothing uses.

The bench finds the boundary between a CLEAR_FLAGS that keeps the mask and one that clears it in the first cycles
of the clear after a stopped test by a sweep in ``reset_min``, which requires a single boundary 255 to 272 edges
before ``ingress_ready`` rises. A shift of that boundary by one cycle would not be caught.

What was not checked
--------------------

- The new-path figures come from the router's extraction and timer, not from sign-off's; sign-off's own slack,
  which times every path, passed with the figures above.
- The layout picture is drawn from the scratch route's DEF, whose mapped wires the metal check shows to be the
  final layout's.
