mutants-3: surviving mutants on the RTL with the early read
===========================================================

``make mutants`` (sign-off's coverage and mutant draw, seed 0) on the RTL and bench of commit 523f3bd caught 27 of
30 mutants over all modules (at least 85% needed) and 20 of 20 in control logic (at least 70%). One was proved
equivalent and one set aside by rule. Line coverage is 99.3% and branch coverage 99.3%. Three survived:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 11
     - Bank 0 low macro's request stuck at 1 through the early read's term (``low_early_read | low_lane_read``)
     - Invisible at the ports; power only
   * - 23
     - ``u_drain.clear_counter[3]`` read inverted
     - As mutant 23 of run mutants-1: the clear visits every address once in another order
   * - 26
     - Lane 0 leading-zero tree, pair covering total bits 1:0 stuck "zero"
     - As mutant 26 of run mutants-1: shown by a proof to change no sum or flag

Mutant 11 is of the same kind as mutant 104 of run mutants-1. Only the macro's request is forced, not its
address, so the macro also reads address 0 in each idle cycle outside the memory test, which leaves the array
as it was and reloads the wrapper's read register two edges later. An early read's word waits in that register
from two edges after the read until the operand stage samples it two edges later. A stray read that would
reload it in between has to be requested in the cycle after the early read, and in that cycle the macro takes
the older beat's write, which is what made the read early, so it does not reload the register. A stray read one
cycle later lands at the edge at which the lane samples, too late to change the word. For a read at issue plus 1
the same holds one cycle later. What remains is idle macro clock and enable activity, which changes power and
no output, so no test at the ports can catch it.

None of the three is removed from the design.
