signoff-1: first whole sign-off run
===================================

Two whole runs of ``signoff run signoff/eag.toml`` on route-1 (RTL 2839a4d): the first with the SRAM power
adjustment and the bump sources added, the second after the unread APB bits were listed and with ``--record``.

First run, last lines::

    FAIL  structure    5 of 6 items passed, 36 s
            fail unread_input: 32 unread inputs not listed under [[allow]] what = "unread_input": paddr[0],
            paddr[1], pwdata[10], pwdata[11], pwdata[12] and 27 more
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for eag: run once with --record, and commit it
    SIGNOFF FAIL eag (not signed off): 27 passed; failed: structure, record; not applicable: frozen, antenna,
    rebuilt, levels, faults

The 32 inputs are ``paddr[1:0]``, which the specification ignores, and the write bits that no register holds
(``pwdata[31:2]``). They were listed under ``[[allow]]`` with that reason.

Second run, last lines::

    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_sustained_stall_pct=3.07 synth_cells=26316 die_area_um2=29002 core_area_um2=28252
    cell_area_um2=5300.6 wire_length_um=3.0925e+05 power_mw=36.504 period_ns=1.111 setup_slack_ns=0.025398
    hold_slack_ns=0.008596 timed_endpoints=52481 exceptions=17 excepted_endpoints=678 max_delays_ns=11.111
    SIGNOFF PASS eag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not applicable: ``frozen`` (no ECO of a frozen design yet), ``antenna`` (the kit has no antenna rules),
``rebuilt`` (no committed view), ``levels`` (one flat level), ``faults`` (no project fault listed), ``record``
(this run wrote the figures).

Notes the run printed, which say what it did not judge:

- Paths that touch the SRAMs are estimates, since their timing view is typical only.
- One set of RC rules serves both corners.
- ``rtl``: 50 of 25,389 compare points (lane multiplier significand bits) rest on 20,000 random cycles, not a
  proof. ``equiv`` and ``rtl`` compare with ``scan_en`` held at 0; the scan outputs are not compared.
- ``crossings``: ``rst_n`` (other), ``test_mode`` and ``bist_enable`` (static) are taken on their listed reasons.
- ``lvs``: the SRAMs are black boxes, and no device was extracted.
- ``drc``: 30,281 markers fall in rules that stock blocks also break and are not counted.
- Power: activity without cell delays, so no glitch power.

The project's own checks on the same layout: scan shift passed on all 16 chains, the four-state reset run passed
on the RTL and the netlist, and the SLVT share is 7.70% of 33,038 cells.
