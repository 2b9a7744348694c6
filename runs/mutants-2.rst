mutants-2: the status copy survivor and the stall count limit at eight lanes
============================================================================

The release 1.1 mutant draw (seed 0) left four survivors (run eco1-1). Mutants 23, 26 and 105 are those of
release 1.0 (run mutants-1). Mutant 90 inverts the load condition of the APB copy of the core's status word, so
the copy loads in every ``pclk`` cycle except the one after a new status toggle. This is a crossing fault, since
the copy then samples a word that may be changing. In a zero-delay simulation the copy shows the same words as
the correct design, only sooner, and also loads while the ends of the crossing are in reset, when every read
of core state gives 0. Damselfish-EAG interface, section Registers, bounds only the latest time at which a change
shows, so no test at the ports can see the mutant.

Status copy check
-----------------

We bound a check into the APB unit. The copy may change only at the edge after a toggle that has not yet been
taken leaves the synchronizer. With the mutant written into a scratch copy of the patched RTL, all twelve runs
of the bench stop on the check, the first at 93 ns while the crossing is still in reset::

    %Error: eag_status_copy_check.sv:19: Assertion failed in eag_tb.dut.u_apb.u_status_copy_check:
        status copy changed from 000000000000000 to 000000000000004 with no new status toggle

Sign-off cannot carry the check. With the file in the bench lists of both design descriptions, ``design``
failed::

    FAIL  design       13 of 14 items passed, 21 s
            fail bench/inside: 1 places where the bench reaches inside the design:
            tests/bench/eag_status_copy_check.sv:27 bind eag_apb

Its ``bench`` passed (16 of 16), and ``coverage,mutants`` run on the same lists still left mutant 90 alive.
The mutant runs simulate a flattened netlist whose registers carry numbered names, and the RTL units in that
build are compiled but never instantiated, so the bound check never runs there. We took the file out of the
bench lists again. The check runs with the locked bench, every run of the design description at 1.111 ns and
at 1.0 ns, in ``make eco-status-copy``, and all 24 runs pass on the patched RTL. With the lists restored,
``lock``, ``design`` and ``bench`` pass again (bench 16 of 16, ``bench_sustained_stall_pct`` 3.07).

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (run eco1-1)
     - After
   * - All modules
     - 28 of 30 caught, survivors 23 and 26
     - 28 of 30 caught, survivors 23 and 26
   * - Control logic
     - 18 of 20 caught, survivors 90 and 105
     - 18 of 20 caught, survivors 90 and 105
   * - Mutant 90, RTL bench with the bound check
     - not run
     - caught in 12 of 12 runs

Coverage is unchanged at 99.27% of lines and 99.33% of branches. Mutant 90 stays a sign-off survivor, and the
design is unchanged.

Stall count limit at eight lanes
--------------------------------

The sign-off bench cannot reach 0xFFFFFF: from zero it takes 16.8 million refused cycles, and its twelve runs
are already used. ``make eco-stall-saturation`` runs a small bench of its own at eight lanes. A beat is taken
and a memory test is then held on, which abandons the pass (ABANDONED set) and holds ``ingress_ready`` low.
The bench writes the core's count to 200 below the limit and reads it back, then offers beats and reads the
count at 0xFFFFFE, 0xFFFFFF, after one more refusal and after 5,000 more. CLEAR_FLAGS must clear the count and
ABANDONED together, the count must reach 5 after five refusals, and a count written at 0x7FFFFD must read
0x800001 after four. The run takes 7,672 cycles at 1.111 ns and 7,904 at 1.0 ns, and both pass::

    stall_saturation: 5210 refusals counted at the ports, 7672 cycles
    PASS stall saturation LANES=8 clk 1.111 ns
    PASS stall saturation LANES=8 clk 1.0 ns

Two scratch copies of the patched RTL fail it. A count without the hold wraps to 0 (``one offer at the limit:
STALL_CYCLES reads 00000000, expected 00ffffff``), and the count of the ``stall_count_no_clear`` fault keeps the
limit through CLEAR_FLAGS (``CLEAR_FLAGS at the limit: STALL_CYCLES reads 00ffffff, expected 00000000``).

Not run or not checked
----------------------

- Both make targets run on the RTL alone. Their benches write or read registers by RTL name, so they cannot
  run on the netlists.
- Sign-off's ``gatesim`` was not run. Its bench is unchanged.
- The count from 0 to 0xFFFFFF by refusals alone is still run only at four lanes, in ``make eco-lanes4``.
