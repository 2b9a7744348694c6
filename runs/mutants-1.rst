mutants-1: surviving mutants
============================

The sign-off mutant draw (seed 0) on the RTL of commit 2839a4d caught 28 of 30 mutants over all modules (at
least 85% needed) and 19 of 20 in control logic (at least 70%). One was proved equivalent and one set aside by
rule. Three survived. Each was examined for a test that could catch it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 23
     - ``u_drain.clear_counter[3]`` read inverted
     - Invisible at the ports after a reset
   * - 26
     - Lane 0 leading-zero tree, pair covering total bits 1:0 stuck "zero"
     - Invisible at the ports, shown by a proof
   * - 104
     - Bank 3 low macro's request stuck at 1 outside the memory test
     - Invisible at the ports; power only

Mutant 23. Every reader of the counter sees the same inverted bit, and every clear starts from a stored 0, so
the clear visits the addresses in the order 8, 1, 10, 3, 12 and so on (next = (current + 1) XOR 8). Enumerated,
that visits all 256 addresses once and reaches 255 on the 256th step, so the clear ends in the same cycle and
``ingress_ready`` rises in the same cycle. Nothing reads the banks during a clear. A digest of every output port
at every edge was identical to the clean design's in ten runs; in ``reset_min``, which starts from a random
state, only ``egress_node`` and ``egress_row`` differ, and only while ``egress_valid`` is low, where the
specification leaves them undefined. A scratch mutant that skips addresses fails all eleven runs, so every
address's clear is observed.

Mutant 26. The pair matters only when the 28-bit total is 1, 2 or 3. Equal exponents give a multiple of 8, one
place apart a multiple of 4, and two or more places apart leave at least 2^25, so those totals never occur. A
SAT proof over the multiply, align, add and normalize stages with free message, weight and accumulator found no
difference in sum or flags. The search for a test did find a real gap: no run produced 17 to 23 leading zeros.
A cancellation sweep now reaches every count from 0 to 25 in every lane, and a mutant that only acts at counts
20 and 21 fails it (commit b5a854c).

Mutant 104. The wrapper selects the memory-test request in test mode, so the change acts only outside it, where
it adds reads of address 0 in idle cycles. Those leave the array unchanged. The wrapper's read register reloads
after each such read, but every user samples it exactly one edge after its own read, and an extra read landing
there would need a request in the cycle that already holds the user's own. What remains is idle macro clock and
enable activity, which changes power and no output.

None of the three is removed from the design.
