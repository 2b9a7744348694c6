signoff-5: release 1.0
======================

The whole flow and sign-off on RTL cd90ca7 with the closure and hot-spot work of runs dr16-2 and hotspot-1. The
figures were recorded in the work tree (``signoff run --record``). ``make signoff`` from a clean clone of the
release commit c0b31f2 (tag ``v1.0``), with an empty home folder, then rebuilt every stage, gave the same final
DEF byte for byte and the same figures, and ran the project's own checks and the hand-off. ``make ci`` passed in
a clean clone of the same tree.

Last lines of the sign-off in the clean rebuild::

    PASS  faults       10 of 10 items passed, 124 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS eag: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Last lines of the recording run::

    PASS  faults       10 of 10 items passed
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_sustained_stall_pct=3.07 synth_cells=26254 die_area_um2=29002 core_area_um2=28252
    cell_area_um2=5253.5 wire_length_um=3.101e+05 power_mw=36.646 period_ns=1.111 setup_slack_ns=0.044329
    hold_slack_ns=0.008709 timed_endpoints=52481 exceptions=17 excepted_endpoints=678 max_delays_ns=11.11
    SIGNOFF PASS eag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Timing by mode
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS at SS
     - Setup TNS at SS
     - Hold WNS at FF
     - Hold TNS at FF
   * - func
     - +44.3 ps
     - 0
     - +8.7 ps
     - 0
   * - shift (10 ns)
     - +5396.7 ps
     - 0
     - +8.7 ps
     - 0
   * - bist
     - +44.3 ps
     - 0
     - +8.7 ps
     - 0

The hand-off SDC check read each mode's SDC alone with the hand-off netlist and sign-off's SPEF and gave the
same WNS at SS and FF (func and bist +44.3 ps setup at SS and +8.7 ps hold at FF). It also lists 13,152
unconstrained endpoints in shift mode, which sign-off times: the kit's clock gate views pass no clock with the
test enable held high.

Ten worst setup paths of func and bist at SS
--------------------------------------------

The BIST mode holds ``bist_enable`` by case analysis and times the same paths as the functional mode, so both
lists are the same. Of the ten worst paths of ``clk``, nine run from a lane's align stage to its add stage (+44.3
to +50.9 ps, lanes 1, 6, 3, 2, 5 and 4), and the tenth is the ``ingress_ready`` output (+48.5 ps). The APB paths
between the clocks are timed by their bounded delays and keep 797 ps or more.

- Align to add. The path runs through the 26-bit sum as a chain of full adders and majority gates, about 30
  cells. On lane 1 the align registers are clocked 35 ps after the add registers (197.7 against 163.0 ps at SS),
  because the two stages sit behind different gates. A later tap for the add gates would give this back; a
  carry-lookahead sum in the RTL would be the larger gain.
- ``ingress_ready``. The window counts from the clock pin, so any lower insertion at the ready register adds to
  its slack. An earlier tap is built only when the slack falls under 20 ps, so none is used here.

Project checks
--------------

::

    scan shift: 16 passed, 0 failed
    rtl: result PASS
    netlist: result PASS
    PASS SLVT share 7.12% of 32308 cells, limit 35%

The ten worst IR instances of each rail are in run hotspot-1. The hand-off wrote every view; the manifest and the
SDC check are in ``build/handoff``.
